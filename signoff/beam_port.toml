include = ["signoff/beam_port.limits.toml", "signoff/beam_port_common.toml"]
design = "designs/beam_port.json"

[files]
synth = "build/beam_port/synth/beam_port.v"
def = "build/beam_port/layout/final.def"
gds = "build/beam_port/layout/final.gds"
