# Beam port partition limits

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# static drop, partition share of 3%
[limits]
ir_drop_pct = 1.5

# switch clock, 115.2 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# partition outline at 52% utilization, fixed at the RTL freeze: 1,564.32 x 929.88 um
[[goal]]
figure = "die_area_um2"
max = 1455000
