include = ["signoff/beam_port_128.limits.toml", "signoff/beam_port.limits.toml", "signoff/beam_port_common.toml",
  "signoff/beam_port_bench.toml"]
design = "designs/beam_port.json"

[files]
synth = "build/beam_port/synth/beam_port.v"
def = "build/beam_port/layout/final.def"
gds = "build/beam_port/layout/final.gds"

# Power on the workload at 128 MHz, release 2.1's goal of at least 10% under release 2.0's
[[goal]]
figure = "power_mw"
max = 20.4
