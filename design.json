{
  "top": "neman_corr",
  "files": [
    "rtl/lib/neman_pkg.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clk_gate.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_512x32.sv",
    "rtl/lib/async_fifo.sv",
    "rtl/channel/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "l1_clk", "period_ns": 61.094, "target_ns": 61.094},
    {"port": "l5_clk", "period_ns": 24.437, "target_ns": 24.437},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "l1_rst_n", "active": "low", "sync": false},
    {"port": "l5_rst_n", "active": "low", "sync": false},
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "neman_corr_tb",
    "files": ["tb/neman_corr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_domains +seed=1",
      "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_cross_reg",
      "+test=reset_cross_fifo",
      "+test=assign",
      "+test=aiding",
      "+test=mapflow",
      "+test=loop_release",
      "+test=exact"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/neman/__init__.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "corr_channel"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/neman_corr/config.mk", "sdc": ["constraints/neman_corr.sdc"]},
  "goal": {"figure": "bench_sample_rate_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
