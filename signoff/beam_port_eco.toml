include = ["signoff/beam_port_128.limits.toml", "signoff/beam_port.limits.toml", "signoff/beam_port_common.toml"]
design = "designs/beam_port.json"

# Folders of the routed release that the change starts from and of the ECO's layout
[vars]
base = "build/beam_port/layout"
eco = "build/beam_port/eco_trial"

[files]
synth = "build/beam_port/synth/beam_port.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Metal-only change on the routed release
#
# Every layer is held to the release's wires, vias and fill, so the only changes that
# pass are those of the nets that the change list routes again. The router takes them on
# Metal2 and Metal3 alone, so a changed net of the release also loses any wire that it had
# on other layers, as the counter bit loses its Metal4 segment and two Via3 cuts.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
  "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "eco_trial_next",
  "u_counters.g_counter[12].value[15]",
  "scan_chain*_spare_1_flop_0",
  "spare_1_low_0",
  "spare_1_low_2",
]
reason = """The trial change of tests/cases/eco_trial_beam_port.changes. eco_trial_next is the new \
net from the spare NAND spare_1_2 to the D input of the spare flop spare_1_flop_0. The counter bit \
u_counters.g_counter[12].value[15] gains the NAND's A input, and the flop's scan chain net, whose \
chain number follows the stitch, gains its B input. spare_1_low_0 and spare_1_low_2 tie the \
cluster's other spare inputs low and lose the NAND's inputs and the flop's D."""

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
