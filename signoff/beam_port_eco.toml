include = ["signoff/beam_port.limits.toml", "signoff/beam_port_common.toml", "signoff/beam_port_eco_bench.toml"]
design = "designs/beam_port_eco.json"

[files]
synth = "build/beam_port/eco/synth/beam_port.v"
def = "build/beam_port/eco/final.def"
gds = "build/beam_port/eco/final.gds"
