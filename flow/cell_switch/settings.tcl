# Cell switch layout settings

# Die
#
# The die is built around the partition's outline: two partitions side by side
# with a channel between them and rows along the die edges, and two above the
# spine with two below it. The routed 1,564.32 x 929.88 um partition gives a die
# of 3,259.20 x 2,222.64 um (1.47:1).
set edge_rows 30.24

# The clocks, resets, register port and scan enter at the southwest corner
# and climb the west edge to the spine beside a partition that blocks Metal1
# to TopMetal1, so that edge gets a row twice as wide as the others.
set west_edge_row 60.48
set channel_width 39.84

# The crossbar wires cross the spine level between the west partitions' pins
# and the channel. On the 1,564 um partition a spine of 260 um overflowed the
# route estimate by 481 tracks there. One of 280 um overflowed global routing
# by 259 tracks once the clock tree and repair were in, and one of 300 um by 42.
set spine_height 300
set core_margin_sites 10
set core_margin_rows 1

# Partitions and SRAMs
set partition_masters {beam_port}
set partition_orientations {0 R0 1 R0 2 MX 3 MX}
set plan_master RM_IHPSG13_1P_256x16_c2_bm_bist
set macro_masters [list $plan_master]
set macro_orientations {R0 MX}
set macro_halo 30
set plan_gap 60

# The crossbar takes the middle of the spine, between the four partitions'
# crossbar pins. The plan SRAMs sit near the west end of the spine, where the
# fewest crossbar wires run past them, and the channels are kept free of logic
# for the port buffers and the clock trunk.
set plan_center_fraction 0.12
set row_cut_halo {0.96 3.78}

# Pins
set corner_ports {clk rst_n ctl_clk ctl_rst_n reg_* scan_en test_mode scan_in* scan_out*}
set corner_pin_span 400
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
set pin_corner_avoidance 40

# Every pin stays where release 1.0 placed it, so that the chip can take either
# release's views. The edge constraints above are those that placed them.
set frozen_pins pin_positions.tcl

# Routing
#
# The clock trunk climbs the west edge row from the southwest corner to the
# spine, so the clock may use TopMetal1 where no partition covers it.
set signal_routing_layers Metal2-TopMetal1
set clock_routing_layers Metal4-TopMetal1

# Global routing
#
# Crowding Metal2 slows detailed routing on this kit, so it is derated most.
# With the partition antenna diodes in, 0.5 on Metal3 and 0.15 on Metal5 left an
# overflow of 46 tracks in the spine between x 1,100 and 1,300 um, one or two a
# tile. Metal3 at 0.4 left 14, Metal3 at 0.3 with Metal5 at 0.1 left 4, and
# Metal3 at 0.25 with Metal2 at 0.6 left one Metal2 tile over, which cleared
# at 0.55. Once the unloaded buffers were removed, one Metal4 tile was over,
# and Metal4 is derated as Metal5.
set layer_adjustments {Metal2 0.55 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.15}

# Detailed routing
set antenna_ratio_margin 30

# Power grid
set supply_pin_layer TopMetal2
set core_strap_width 2.2
set core_strap_pitch 75.6
set core_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# Scan
set scan_pin_edge left
set scan_chains {clk 3 ctl_clk 1}
set scan_port_offset 16
set synchronizer_first_stage {*stage1*}

# Placement
set place_density 0.60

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
# The builder buffers the trunk from the clock pin at the southwest corner to
# the spine and balances the four partition clock pins against the latency of
# their timing views. The partitions and the spine share a window of 0.55 ns,
# of which each partition spends up to 0.3 ns inside, so the top's own skew is
# held to 0.2 ns with room for routing.
set clock_cluster_size 8
set clock_port clk

# The mean clock arrival over the registers and SRAMs is held to release 2.0's
# by pad cells at the root and the size of the tree's first cells, within 0.02 ns
# and failing beyond 0.05 ns. The targets are run cs17's means on
# placement estimates after the tree, and on the global routes, where the pads are
# set again.
set clock_mean_arrival {slow 2.548 fast 1.160}
set clock_mean_arrival_routed {slow 2.500 fast 1.102}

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
set clock_mean_reference {slow {all 2.633 ports 2.644} fast {all 1.132 ports 1.134}}
set mean_excluded_inputs {clk ctl_clk rst_n ctl_rst_n scan_en test_mode}
set clock_max_skew 0.2

# The window over the spine's registers and the partitions' is checked after the
# tree and at the last stage, with each partition's latency to its registers from
# its views, and so is the insertion through both levels.
set joint_clock_window 0.55
set clock_insertion_limit 5.1

# An SRAM's leaf buffer may be sized up, and its clock pin given a buffer of its
# own on the net ahead of the leaf, or driven from that net, to clock it 0.03 ns
# ahead of its capture registers. Sizing gained about 0.01 ns and a whole level
# about 0.15 ns. A change that would bring the
# spine's own window within 0.05 ns of 0.35 ns is not made, which leaves 0.2 ns
# of the 0.55 ns that the spine shares with the partitions.
set sram_clock_lead 0.03
set sram_clock_window 0.35
set sram_window_margin 0.05
set sram_leaf_buffer sg13g2_buf_8

# A 256x16 SRAM is clocked ahead only when its read slack at the slow corner on
# the global routes is under 0.4 ns. Its read leaves about 1 ns, and a move
# that it doesn't need only spends the window.
set small_sram_read_margin 0.4

# Partition antenna diodes
#
# The top's antenna check sees a partition's gates only through the areas in
# its abstract, so each partition input and each gate that a partition drives
# gets a diode after the tree, before global routing. The input diodes go 2 um
# outside the partition edge and are legalized to the nearest free site.
set partition_diode_offset 2

# Timing repair
#
# As in the partition, the plan SRAMs' inputs are repaired to 0.1 ns of hold
# slack and the rest to 0.02 ns. The constraints' hold uncertainty is 0.05 ns.
set hold_margin 0.02

# Cells on paths with setup slack are sized down after repair on the global
# routes, which keep 0.1 ns of setup in hand for detailed routing.
set power_recovery_percent 100
set power_recovery_setup_margin 0.1
set sram_hold_margin 0.1

# The top's setup repair holds each crossbar path to 6.4 ns in place of the period.
# Through the partitions' views that leaves about 3.5 ns from pin to pin, inside the
# top's 3.8 ns, where the period alone left 3.85 ns on the worst pair. The registers
# fed by scan inputs get 0.12 ns more hold, since flat timing counts the chip's
# budgets from a mean arrival about 0.09 ns earlier at the fast corner.
set crossbar_repair_delay 6.4

# Sizing for power leaves the cells of the crossbar paths alone. Under setup
# repair's bound of 6.4 ns it lengthened the top's share of the worst pair to
# 3.812 ns of its 3.8 ns, and under 6.0 ns to 4.064 ns.
set scan_input_hold_margin 0.12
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
set eco_buffered_pins {}

# Partition clocks after routing
#
# The tree holds the partitions' clock pins only within the joint window. On run cs43's
# extracted wires the pins came about 0.15 ns earlier than on the estimates after the
# tree and the spine's latest register 0.12 ns later, so the window reached 0.609 ns
# against 0.55 ns, with the middle of the earliest partition's register latency 0.37 ns
# before the spine's mean. The repair after routing gives every partition pin the same
# buffers of its own until that middle is within 0.1 ns of the mean.
set partition_clock_tolerance 0.1
set partition_clock_buffer sg13g2_buf_4
set partition_clock_buffers 4
