include = ["signoff/cell_switch.limits.toml", "signoff/cell_switch_common.toml", "signoff/cell_switch_eco_bench.toml"]
design = "designs/cell_switch_eco.json"

# The merged GDS holds four routed partitions, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/cell_switch/eco/synth/cell_switch.v"
def = "build/cell_switch/eco/final.def"
gds = "build/cell_switch/eco/final.gds"

# Beam port partition of release 1.1, signed off at its own level
[[macro]]
name = "beam_port"
lef = "build/beam_port/eco/views/beam_port.lef"
gds = "build/beam_port/eco/views/beam_port.gds"
lib = { slow = "build/beam_port/eco/views/beam_port_slow.lib", typical = "build/beam_port/eco/views/beam_port_typ.lib", fast = "build/beam_port/eco/views/beam_port_fast.lib" }
report = "build/signoff/beam_port_eco/report.json"
model = [
  "build/eco/src/rtl/switch_pkg.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/sram_256x16.sv",
  "build/eco/src/rtl/sram_512x64.sv",
  "build/eco/src/rtl/port_timer.sv",
  "build/eco/src/rtl/port_ingress.sv",
  "build/eco/src/rtl/port_ingress_buffer.sv",
  "build/eco/src/rtl/port_queues.sv",
  "build/eco/src/rtl/pointer_store.sv",
  "build/eco/src/rtl/port_transmit.sv",
  "build/eco/src/rtl/port_restart.sv",
  "build/eco/src/rtl/egress_round_robin.sv",
  "build/eco/src/rtl/egress_read_buffer.sv",
  "build/eco/src/rtl/port_egress.sv",
  "build/eco/src/rtl/port_counters.sv",
  "build/eco/src/rtl/beam_port.sv",
]

# Metal-only change on the routed release 1.0
#
# Every layer is held to release 1.0's wires, vias and fill, so the only changes that
# pass are those of the nets that the change list routes again. They lie on Metal1 to
# Metal3 and Via1 to Via2, and the ECO record lists them.
[frozen]
start = "build/cell_switch/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
  "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "eco_scrub",
  "eco_scrub_count_next",
  "eco_swap_miss",
  "eco_swap_misses_next",
  "_02162_",
  "_02264_",
  "_04812_",
  "_04815_",
  "_04871_",
  "_04876_",
  "net2059",
  "spare_2_low_0",
  "spare_2_low_2",
  "spare_13_low_0",
  "spare_13_low_2",
]
reason = """The eco_ nets are new, between the spare gates and the SCRUB_COUNT and SWAP_MISSES \
bit 0 registers. _02162_ and _02264_, the two halves of the scrub condition, gain the spare NAND. \
_04812_ and _04871_, the clearing writes, gain the select of each spare mux. _04815_ and _04876_, \
the release 1.0 next states of the two bits, now drive the muxes in place of the registers. net2059, \
the inverted missed-swap condition, gains the spare inverter. The spare_N_low nets tie the clusters' \
other spare inputs low and lose those that the change takes."""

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
