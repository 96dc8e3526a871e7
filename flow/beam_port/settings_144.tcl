# Beam port layout settings, 144 MHz derivative

# Core size
#
# The core is sized from the synthesized netlist by the rule of the level's own settings,
# at 52% utilization, with no frozen outline. The tree, hold buffers and repair grew the
# synthesized cells by 22.7% to the routed layout (run bp40, 278,780 over 227,154 um2),
# hence the growth of 1.227. The two macro columns set the width, so the rule sets the
# height. The six 256x64 macros and PR take 587,210 um2.
unset core_size
set core_aspect [expr {1690.0 / 990.0}]
set cell_growth 1.227

# The floorplan check judges the utilization from the placed cells, which the tree, hold
# buffers and repair still grow by 11% after global placement and by 6% after detailed
# placement (runs bp40 and bp43), so it takes these growths in place of the netlist's.
set placed_cell_growth {global 1.11 detail 1.06}

# SRAMs by master and instance path
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $bank_master $pointer_master]
set ingress_bank0_lower_pattern {u_buffer.g_bank?0?.u_sram.g_half?0?.*}
set ingress_bank0_upper_pattern {u_buffer.g_bank?0?.u_sram.g_half?1?.*}
set ingress_bank1_lower_pattern {u_buffer.g_bank?1?.u_sram.g_half?0?.*}
set ingress_bank1_upper_pattern {u_buffer.g_bank?1?.u_sram.g_half?1?.*}
set egress_buffer_lower_pattern {u_egress.u_es.g_half?0?.*}
set egress_buffer_upper_pattern {u_egress.u_es.g_half?1?.*}

# SRAM pairs
#
# A 256x64 has all its signal pins on its south edge, so the two macros of a bank
# face each other across a channel that holds the read select and the capture
# registers, or the ES read buffer. Rows are cut only a row's height from a macro, the
# channels keep a row of pin access along each macro, and the rest of the halo stays on
# the outer sides as a placement blockage. IB0 and ES take the west column, IB1 the
# east one with PR below it.
set bank_pair_channels {ingress 60.48 egress 68.04}
set pair_pin_clearance 3.78
set row_cut_halo {30 3.78}
set pair_column_gap 110

# Other cells would fill the channels and their wires overflowed the ingress channels'
# ends, with the queue heads among them, so the channels take cells to these densities
# in percent, the fixed registers included.
set bank_pair_densities {ingress 30 egress 60}

# The passage between the columns carries the vertical wires between the spine band and
# the rows above, and those that leave IB1's channel at its west end. Its cells filled
# every row there and the first global route overflowed at the macros' corners on
# both sides of it, so it takes cells to this density in percent.
set passage_density 40

# Cells held in each pair's channel, beside both macros' pins
set pair_channel_cells {
  ingress_bank0 {u_buffer.g_bank?0?.pin_data* u_buffer.g_bank?0?.u_sram.upper_read*}
  ingress_bank1 {u_buffer.g_bank?1?.pin_data* u_buffer.g_bank?1?.u_sram.upper_read*}
  egress_buffer {u_egress.u_read_buffer.g_buffer?*?.entry_data* u_egress.u_es.upper_read*}
}

# PR and the west stack
#
# PR stands under IB1 at the west end of the east column, unrotated, so that its pins
# face the rows above the spine band and the passage to IB0's pair is the column gap.
# The west stack is then the spine band, IB0's pair, a logic band of at least two halos
# and 60 um, ES's pair and the outer band, which leaves the height to the utilization.
set pointer_column east
set pair_band_minimum 120
set west_channel 29.76

# Pins
#
# The pins keep their edges. The crossbar pins take the half of the spine edge that
# faces the die's middle, since the east partitions are mirrored in the top.
unset frozen_pins
set spine_edge_ports {clk rst_n scan_en test_mode scan_in* scan_out* voq_* grant_* slot_sync egress_xoff* bod_* cfg_* csr_*}
set crossbar_edge_ports {xbar_*}

# Clock tree
#
# The derivative has views of its own, so its mean clock arrival is not held to an
# earlier release's.
unset clock_mean_arrival clock_mean_arrival_routed clock_mean_reference

# The crossbar receive registers take 1.2 ns from the pin and are clocked by the tree
# as every other register, so the flow adds no clock buffers of its own for them.
unset -nocomplain mean_clocked_inputs

# Timing repair
#
# Cells are sized down for power only with 0.1 ns of setup in hand at both levels and in
# flat timing, and the partition's last stage keeps 0.039 ns (run bp43).
set power_recovery_percent 0

# Repair on the routed wires
#
# Sign-off's extraction read the worst crossbar receive path 0.010 ns worse than the
# flow's, so setup is repaired to 0.03 ns here.
set eco_setup_margin 0.03
set eco_buffered_pins {}

# Spare cells
#
# Clusters may sit in the channels of the SRAM pairs, whose registers are over 150 um
# from any other site, so they keep only a pin access strip from a macro.
set spare_macro_clearance 8

# Global routing
#
# About 140 wires leave each pair's channel at its end toward the middle, and the gap
# between the columns carries the vertical wires between the spine band and the rows
# above it. With the level's own adjustments the ends of the ingress channels overflowed
# by over 300 tracks on Metal3; at 0.2 on Metal2 and 0.1 on Metal3 to Metal5 four tracks
# were left at IB1's west corners, which these clear.
set layer_adjustments {Metal2 0.15 Metal3 0.1 Metal4 0.0 Metal5 0.05}

# Detailed routing
#
# The router starts only from global routes with no overflow.
set route_overflow_limit 0
