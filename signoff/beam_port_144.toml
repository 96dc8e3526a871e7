include = ["signoff/beam_port_144.limits.toml", "signoff/beam_port_144_common.toml", "signoff/beam_port_bench.toml"]
design = "designs/beam_port_144.json"

[files]
synth = "build/144/beam_port/synth/beam_port.v"
def = "build/144/beam_port/layout/final.def"
gds = "build/144/beam_port/layout/final.gds"

# Utilization of the core by standard cells and macros, which the specification sets at
# 52% within one point
#
# The outline's own bound is the locked die area.
[[goal]]
figure = "utilisation_pct"
min = 51
max = 53
