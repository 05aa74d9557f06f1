{
  "top": "corr_channel",
  "files": [
    "rtl/lib/neman_pkg.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "corr_channel_tb",
    "files": ["tb/corr_channel_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+case=basic", "+case=steps", "+case=restart +verilator+rand+reset+2 +verilator+seed+5", "+case=saturate"]
  },
  "spec": "doc/spec.rst",
  "model": "model/neman/channel.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr_channel/config.mk", "sdc": ["constraints/corr_channel.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
