include = "signoff/corr_channel.limits.toml"
design = "designs/corr_channel.json"

[files]
synth = "build/corr_channel/results/ihp-sg13g2/corr_channel/base/1_2_yosys.v"
odb = "build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.odb"
gds = "build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.gds"

# Power: the activity of the sustained part of the bench's basic run, its 4,800
# sample cycles with both bands at 0.165 samples a cycle, dumps and DFT beats going
# on. The run goes on with a directed check of 2^21 L5 samples on every cycle,
# a rate that no channel sees at the top (0.356 a cycle), and the window leaves it
# out (doc/verification.rst, "Power runs").
[power]
workload = "case=basic"
from_ns = 2700
to_ns = 44300

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/corr_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_channel.sdc"]

# Scan flops are swapped in at the floorplan and chained after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted by the flow after synthesis; functional mode holds scan_en and test_mode low"

# The partition has no reset synchroniser for test_mode to bypass, and the port
# stays so that every partition has the plan's test interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no synchroniser for test_mode to bypass; the port is part of the planned partition interface"

# Partition budgets: half the period on each side, from the mean register arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.3475]
output_ns = [0.0, 4.3475]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10
