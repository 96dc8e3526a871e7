# Beam port partition limits, 128 MHz grade
#
# Included ahead of beam_port.limits.toml, whose other limits still hold. The first entry
# that matches a clock binds, so the switch clock is held to this period.

kind = "block"
kit = "ihp-sg13g2"

# switch clock, 128 MHz, eight times a 16 Msym/s modem
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.26]
