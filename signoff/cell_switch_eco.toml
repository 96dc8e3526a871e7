include = ["signoff/cell_switch.limits.toml", "signoff/cell_switch_common.toml", "signoff/cell_switch_eco_bench.toml"]
design = "designs/cell_switch_eco.json"

# The merged GDS holds four routed partitions, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/cell_switch/eco/synth/cell_switch.v"
def = "build/cell_switch/eco/final.def"
gds = "build/cell_switch/eco/final.gds"
