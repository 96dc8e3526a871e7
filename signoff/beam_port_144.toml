include = ["signoff/beam_port_144.limits.toml", "signoff/beam_port_144_common.toml", "signoff/beam_port_bench.toml"]
design = "designs/beam_port_144.json"

[files]
synth = "build/144/beam_port/synth/beam_port.v"
def = "build/144/beam_port/layout/final.def"
gds = "build/144/beam_port/layout/final.gds"

# Utilization of the core by standard cells and the seven macros' 587,210 um2, which the
# specification sets at 52% within one point
#
# The outline's own bound is the locked die area.
[[goal]]
figure = "utilization_pct"
value = "100 * (cell_area_um2 + 587210) / core_area_um2"
min = 51
max = 53
