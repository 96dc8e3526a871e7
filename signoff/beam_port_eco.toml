include = ["signoff/beam_port.limits.toml", "signoff/beam_port_common.toml", "signoff/beam_port_eco_bench.toml"]
design = "designs/beam_port_eco.json"

[files]
synth = "build/beam_port/eco/synth/beam_port.v"
def = "build/beam_port/eco/final.def"
gds = "build/beam_port/eco/final.gds"

# Metal-only change on the routed release 1.0
#
# Every layer is held to release 1.0's wires, vias and fill, so the only changes that
# pass are those of the nets that the change list routes again. They lie on Metal1 to
# Metal3 and Via1 to Via2, and the ECO record lists them.
[frozen]
start = "build/beam_port/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
  "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "eco_sticky_next",
  "eco_sticky_next_n",
  "_08450_",
  "net2521",
  "spare_9_low_0",
]
reason = """eco_sticky_next and eco_sticky_next_n are new nets between the spare NOR and inverter \
and the sticky register. _08450_ now drives the NOR in place of the register, and net2521, the \
restart pulse, gains the NOR's second input. spare_9_low_0 ties the cluster's other spare inputs \
low and loses the three that the change takes."""

# No cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
