# Beam port layout settings

# Core size
#
# The core is sized at the floorplan from the synthesized netlist, so that
# standard cells and macros fill 52% of it on the final layout:
#
#   core area = (cell area with scan flops * cell_growth + macro area) / 0.52
#   width     = sqrt(core area * core_aspect), but at least one bank and a logic column
#   height    = core area / width, but at least the SRAM stack, and where the stack
#               sets the height the width is taken again as core area / height
#
# Widths are rounded up to whole sites (0.48 um) and heights to whole rows
# (3.78 um). The four SRAMs take 478,434 um2. The tree, hold buffers and
# repair add 15 to 20% to the placed cell area on this kit, hence the growth
# of 1.18. The plan's 1,640 x 930 um core at 52% leaves 315,000 um2 for the
# final cells, about 15,000 cells.
#
# The stack is the spine band, three bank rows with bands of 90 and 60 um
# between them and an outer band of at least 70 um, 922.32 um after rounding. The
# banks alternate between the west and east sides, so they may overlap in x,
# and every row keeps a logic column of at least 300 um beside its bank.
#
# The core of releases 1.0 and 1.1, 1,554.72 x 922.32 um, is kept whatever the
# rule gives, so that the outline, the pins and the partition's place in the top
# stay those of the chip's floorplan. The 2.0 netlist's rule gives 1,544.64 um.
set core_utilization 52
set core_size {1554.72 922.32}
set cell_growth 1.18
set core_aspect [expr {1640.0 / 930.0}]
set core_margin_sites 10
set core_margin_rows 1

# SRAMs by master and instance path
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set pointer_master RM_IHPSG13_1P_256x16_c2_bm_bist
set ingress_bank0_pattern {u_buffer.g_bank?0?.*}
set ingress_bank1_pattern {u_buffer.g_bank?1?.*}
set egress_buffer_pattern {u_egress.u_es.*}
set pointer_ram_pattern {u_pointers.*}
set macro_masters [list $bank_master $pointer_master]
set partition_masters {}

# SRAM stack
#
# Seen unrotated, the spine edge is south. IB0 sits at the west of the first
# row, IB1 at the east of the second and ES at the west of the third. PR lies
# between IB0 and ES, mirrored so that its pins face the band below ES.
set macro_halo 30
set row_cut_halo [list $macro_halo $macro_halo]

# The spine band carries every wire from the pins under IB0 to the logic column
# east of it. At 75.6 um it overflowed global routing at IB0's east end, and
# at 102.06 um it still did once the clock tree and repair buffers were in, so
# it has 32 rows.
set spine_band 120.96
set pointer_band 100
set outer_band_minimum 70

# The banks block Metal1 to Metal4, so every wire between the spine band and
# the rows above turns in the bands between the bank rows, and wires that run
# up the die edge squeeze past the banks. Bands of 30 um overflowed global
# routing at the bank corners; bands of 90 um and channels of 20 um along the
# die edges cleared it. The crossbar receive data climbs from the spine band
# to ES past the west side of IB0, which overflowed a 20 um channel there, so
# the west banks keep 50 um from the edge.
#
# The band between IB0 and IB1 carries the turns of the whole east logic column
# where the two banks overlap in x, and overflowed at 60 and 75 um. The band
# between IB1 and ES carries less and is held to 60 um, so that the partition
# is wide enough for a top of about 1.5:1.
set logic_column_minimum 300
set bank_row_gaps {90 60}
set bank_edge_clearance 20
set west_channel 50
set macro_orientations {R0 MX}

# Pins
set spine_edge_ports {clk rst_n scan_en test_mode scan_in* scan_out* xbar_* voq_* grant_* slot_sync egress_xoff* bod_* cfg_* csr_*}
set outer_edge_ports {dmd_* mod_*}
set clock_port clk
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
set pin_corner_avoidance 20

# Every pin stays where release 1.0 placed it, so that the chip can take either
# release's views. The edge constraints above are those that placed them.
set frozen_pins pin_positions.tcl

# Routing
#
# Clock nets keep to Metal4 and Metal5. On the lower layers the global router
# led the leaf nets in the spine band round the crowding at IB0's east end, and
# the registers there arrived up to 0.25 ns later than the tree had built them.
set signal_routing_layers Metal2-Metal5
set clock_routing_layers Metal4-Metal5

# Global routing
#
# Crowding Metal2 slows detailed routing on this kit, so it is derated most.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Detailed routing
set antenna_ratio_margin 30

# Power grid
set supply_pin_layer TopMetal1
set core_strap_width 2.2
set core_strap_pitch 75.6
set core_strap_offset 13.6

# Metal5 straps over the standard cells
#
# The drop is set by the rails between TopMetal1 crossings, 0.09% of the 1.5%
# share on run bp8, so the level straps are sized for routing, not for drop.
# One VDD and one VSS strap in each 75.6 um, the TopMetal1 pitch, take 10 of the
# 180 Metal5 tracks there (6%), and a width of 1.6 um holds two TopVia1 cuts at
# each crossing. The offset puts the first strap's centre 1.89 um above a VDD
# rail, halfway to the next rail.
set core_level_strap_width 1.6
set core_level_strap_pitch 75.6
set core_level_strap_offset 35.91

# Metal5 straps over the SRAMs
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# Scan
set scan_pin_edge bottom
set scan_chains {clk 4}
set scan_port_offset 0
set synchronizer_first_stage {*stage1*}

# Placement
#
# At 0.60 the 922 um stack overflowed global routing by 468 tracks in the band
# between IB0 and IB1, where the east column's wires turn west past the bank
# overlap. At 0.62 the logic stays closer together and the overflow was 10.
# With the spine budgets of 1.2 ns the timing weights moved logic into the pass
# between IB1 and ES, and 0.62 overflowed by 864 tracks there; 0.64 left 10 (run bp9).
set place_density 0.64

# Spare cells
#
# Clusters for metal-only changes are fixed on legal sites at the end of global
# placement, where the registers have settled, so that every register has one within
# spare_radius of its centre. A cluster holds inverters, two-input NAND and NOR, AND-OR
# and OR-AND inverts, a mux, an XOR, a buffer and two scan flops with reset, about
# 280 um2 with its tie cells. The flops take the switch clock, reset and scan enable,
# and the stitch takes them into that clock's chains.
#
# The sites cover each register within spare_place_margin less than spare_radius,
# because detailed placement still moves registers, most by less than 5 um. Both
# placement stages check the full radius, which a margin of 10 um kept at both levels.
set spare_radius 150
set spare_place_margin 10
set spare_candidate_tile 50
set spare_macro_clearance 35
set spare_cluster {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1
  sg13g2_o21ai_1 1 sg13g2_mux2_2 1 sg13g2_xor2_1 1 sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 2
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_clock_net clk

# Clock tree
#
# Leaves take at most eight sinks, the kit's fanout limit. Every flop and SRAM
# clock pin must arrive within a window of 0.3 ns, which the last stage checks.
# The tree's skew is held to half of it, because routing adds to it and the
# port registers need their clock near the mean arrival that their budgets
# count from.
set clock_cluster_size 8

# The mean clock arrival over the registers and SRAMs is held to release 2.0's
# by pad cells at the root and the size of the tree's first cells, within 0.02 ns
# and failing beyond 0.05 ns. The targets are run bp17's means on
# placement estimates after the tree, and on the global routes, where the pads are
# set again.
set clock_mean_arrival {slow 1.467 fast 0.648}
set clock_mean_arrival_routed {slow 1.525 fast 0.676}

# The pads hold the slow corner, where setup is judged. A pad moves the slow mean
# 2.3 to 2.6 times as far as the fast one, and release 2.1's top tree without pads
# missed release 2.0's slow mean by -0.21 ns and its fast one by -0.03 ns, so the
# two cannot be met together. Held at both, the top's fast mean missed by 0.072 ns
# on the global routes; held at the slow corner alone, it came out 0.046 ns late
# once routed, which the clock report judges against 0.05 ns.
set clock_mean_corners slow

# The repair stage after routing trims the mean to record r5's routed figures by
# the masters of the last pad and of the tree's first cells, on the extracted
# wires, and holds both corners there. On the top it took the routed means from
# -0.061 and +0.031 ns to -0.036 and +0.041 ns of release 2.0's.
set clock_trim_corners {slow fast}
set clock_mean_tolerance 0.02
set clock_trim_sizes {2 4 8 16}
set clock_mean_limit 0.05
set clock_pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The clock report holds the routed level's mean arrival, over all registers and
# over the port registers, within 0.05 ns of release 2.0's (record r5).
set clock_mean_reference {slow {all 1.465 ports 1.446} fast {all 0.630 ports 0.626}}
set mean_excluded_inputs {clk rst_n scan_en test_mode}

# An SRAM's leaf buffer may be sized up, and its clock pin given a buffer of its
# own on the net ahead of the leaf, or driven from that net, to clock it 0.03 ns
# ahead of its capture registers. Sizing gained about 0.01 ns and a whole level
# about 0.15 ns. A change that would bring the window within 0.08 ns of its limit
# on the global routes is not made: with 0.05 ns, an ingress bank driven from the
# net ahead took the window to 0.302 ns once routed and repaired.
set sram_clock_lead 0.03
set sram_clock_window 0.3
set sram_window_margin 0.08
set sram_leaf_buffer sg13g2_buf_8

# A 256x16 SRAM is clocked ahead only when its read slack at the slow corner on
# the global routes is under 0.4 ns. Its read leaves about 1 ns, and a move
# that it doesn't need only spends the window.
set small_sram_read_margin 0.4
set clock_max_skew 0.15

# The tree is built of buffers alone, up to sg13g2_buf_8. That took 0.2 mW off
# the stock tree of inverters and sixteen-fold buffers on the workload (20.09 to
# 19.87 mW) and widened the routed window from 0.15 to 0.21 ns of its 0.3 ns.
set clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_window 0.3

# Timing repair
#
# The SRAMs' hold times reach about 1.1 ns at the slow corner and grow with the
# slew at their pins, so their inputs are repaired to 0.1 ns of hold slack.
# Everything else gets 0.02 ns. A port register has 1.0 ns from the pin to
# setup, and 0.1 ns of hold margin there took two delay cells of about 0.1 ns
# each on every input, more than the setup side could spare.
set hold_margin 0.02

# Cells on paths with setup slack are sized down after repair on the global
# routes, which keep 0.1 ns of setup in hand for detailed routing.
set power_recovery_percent 100
set power_recovery_setup_margin 0.1
set sram_hold_margin 0.1
set crossbar_repair_delay 0
set scan_input_hold_margin 0

# The constraints' hold uncertainty, which the SRAM clock pins get again with
# their margin on top
set hold_uncertainty 0.05

# Load repair on the routed wires
#
# Sign-off takes the slow corner's wires at 1.12 times the extracted capacitance,
# so the repair after routing keeps every net's load 20% under its pin's limit. An
# SRAM output of the partition reached 68 fF against 64 fF there without it.
set eco_cap_margin 20

# It holds each net's slew 20% under its limit too, because a driver sized down
# for power reached 2.685 ns against 2.507 ns on a 310 um net with sign-off's wires.
set eco_slew_margin 20

# Load pins given a buffer of their own in this stage
#
# Sign-off's extraction split u_egress.count[8][1] of run bp22a in two, with its
# scan load cut off from the driver, where two of the router's paths start at one
# point with no segment ending there. The routing check found the net whole, and so
# did the flow's own extraction, and routed again it came out the same. A buffer
# at the scan load splits the net, so that both parts are routed anew.
set eco_buffered_pins {u_egress.count[8][6]$_DFFE_PN0P_/SCD}
