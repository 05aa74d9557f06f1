include = "signoff/neman_corr.limits.toml"
design = "design.json"

[files]
synth = "build/neman_corr/results/ihp-sg13g2/neman_corr/base/1_2_yosys.v"
odb = "build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb"
gds = "build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The hardened partition, from its own build
[[macro]]
name = "corr_channel"
lef = "build/corr_channel/views/corr_channel.lef"
gds = "build/corr_channel/views/corr_channel.gds"
lib = { slow = "build/corr_channel/views/corr_channel_slow.lib", typical = "build/corr_channel/views/corr_channel_typ.lib", fast = "build/corr_channel/views/corr_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/neman_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neman_corr.sdc"]

# Scan flops are swapped in at the floorplan and chained after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted by the flow after synthesis; functional mode holds scan_en and test_mode low"

# Scan ports in functional mode: the chains do not shift, so they get 40% of
# their chain clock's period on each side, from the clock at the pin as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10
