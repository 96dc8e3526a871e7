# Cell switch top limits, 144 MHz derivative on 256x64 SRAMs
#
# Stands alone, because cell_switch.limits.toml carries the outline of the 512x64 switch.

kind = "block"
kit = "ihp-sg13g2"
cells = 28000

# static drop, top share of 3%
[limits]
ir_drop_pct = 1.5

# switch clock, 144 MHz, eight times an 18 Msym/s modem
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.26]

# controller clock, 28.8 MHz
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 34.72
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# demodulator interface
[[timing.port]]
name = "dmd*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# modulator interface
[[timing.port]]
name = "mod*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# register port, on ctl_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# worst port's mean cycles between cells under sustained load
[[goal]]
figure = "bench_cell_interval"
max = 16.0

# die outline around four partitions at 52% utilization, about 1.5:1
[[goal]]
figure = "die_area_um2"
max = 8370000
