# Beam port partition limits, 144 MHz derivative on 256x64 SRAMs
#
# Stands alone, because beam_port.limits.toml carries the outline of the 512x64 partition.

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# static drop, partition share of 3%
[limits]
ir_drop_pct = 1.5

# switch clock, 144 MHz, eight times an 18 Msym/s modem
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.944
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

# partition outline at the specification's 52% utilization, within one point
[[goal]]
figure = "die_area_um2"
max = 1700000
