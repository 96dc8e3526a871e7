# Cell switch top limits

kind = "block"
kit = "ihp-sg13g2"
cells = 28000

# static drop, top share of 3%
[limits]
ir_drop_pct = 1.5

# switch clock, 115.2 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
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

# die outline around the four partitions, fixed at the RTL freeze: 3,259.20 x 2,222.64 um (1.47:1)
[[goal]]
figure = "die_area_um2"
max = 7245000
