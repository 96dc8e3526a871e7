include = ["signoff/cell_switch_128.limits.toml", "signoff/cell_switch.limits.toml", "signoff/cell_switch_common.toml",
  "signoff/cell_switch_bench.toml"]
design = "designs/cell_switch.json"

# The merged GDS holds four routed partitions, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/cell_switch/synth/cell_switch.v"
def = "build/cell_switch/layout/final.def"
gds = "build/cell_switch/layout/final.gds"

# Beam port partition, signed off at its own level
[[macro]]
name = "beam_port"
lef = "build/beam_port/views/beam_port.lef"
gds = "build/beam_port/views/beam_port.gds"
lib = { slow = "build/beam_port/views/beam_port_slow.lib", typical = "build/beam_port/views/beam_port_typ.lib", fast = "build/beam_port/views/beam_port_fast.lib" }
report = "build/signoff/beam_port_128/report.json"
model = [
  "rtl/switch_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x16.sv",
  "rtl/sram_512x64.sv",
  "rtl/port_timer.sv",
  "rtl/port_ingress.sv",
  "rtl/port_ingress_buffer.sv",
  "rtl/port_queues.sv",
  "rtl/pointer_store.sv",
  "rtl/port_transmit.sv",
  "rtl/port_restart.sv",
  "rtl/egress_round_robin.sv",
  "rtl/egress_read_buffer.sv",
  "rtl/port_egress.sv",
  "rtl/port_counters.sv",
  "rtl/beam_port.sv",
]

# Power on the workload at 128 MHz, release 2.1's goal of at least 10% under release 2.0's
[[goal]]
figure = "power_mw"
max = 91.5
