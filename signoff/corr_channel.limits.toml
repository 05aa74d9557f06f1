# Channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the partition's own estimate of 17,500 cells
cells = 35000

# The 3% static drop is shared with the top level (2.0%), since the drops add
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The partition's clock is the gated core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

# Outline at RTL freeze: 1546.56 x 1058.40 um, the core that holds the routed partition at 52% utilisation
[[goal]]
figure = "die_area_um2"
max = 1637000
