include = ["signoff/beam_port_144.limits.toml", "signoff/beam_port_144_common.toml", "signoff/beam_port_bench.toml"]
design = "designs/beam_port_144.json"

[files]
synth = "build/144/beam_port/synth/beam_port.v"
def = "build/144/beam_port/layout/final.def"
gds = "build/144/beam_port/layout/final.gds"

# Partition outline at the derivative's RTL freeze: 1,738.56 x 1,020.60 um
[[goal]]
figure = "die_area_um2"
max = 1775000
