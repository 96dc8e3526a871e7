# Clock tree stage

source [file join [file dirname [info script]] load.tcl]
read_stage 5_detail {slow fast}

# Leave scan enable free, so that the shift paths get hold repair too
set ::scan_en_free 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# Place each clock gate at the middle of the registers that it drives
#
# The placer sees a gate's output as one more net, so a gate of 64 registers
# could sit 180 um from their centre, and the tree then ran its gated branch
# back across the block.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![matches_any [[$inst getMaster] getName] $clock_gate_cells]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm $clock_gate_output_pin] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    set x [expr {$x + $sink_x + [[$sink getMaster] getWidth] / 2}]
    set y [expr {$y + $sink_y + [[$sink getMaster] getHeight] / 2}]
  }
  set x [expr {$x / [llength $sinks] - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y / [llength $sinks] - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $x $y
  incr moved
}
detailed_placement
puts "Clock gates: $moved placed at the middle of their registers"

# Build the tree from the clock pin
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew {*}[expr {[info exists clock_buffer_cells] ? [list -buf_list $clock_buffer_cells] : {}}]
report_clock_skew > $report_dir/6_clock_skew.rpt

# Time the ports from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the root until the mean arrival is release 2.0's
#
# The chip's tree was balanced to release 2.0's views, and the port budgets count
# from the mean arrival at the registers. Gates placed beside their registers took
# 0.41 ns out of the partition's tree. The global routing stage sets the pads
# again on its better estimates, since here a pad that meets the slow corner's
# target can leave the fast one 0.052 ns late.
if {[info exists clock_mean_arrival]} {
  pad_clock_root $clock_mean_arrival placement 0
}
report_stage_timing 6_clock_tree

# Repair setup, then hold with a margin at the SRAM inputs
bound_crossbar_repair $crossbar_repair_delay
repair_timing -setup
bound_crossbar_repair 0
set_sram_hold_margin $sram_hold_margin
set_scan_input_hold_margin $scan_input_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_sram_hold_margin 0
set_scan_input_hold_margin 0
buffer_bare_ports

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 6_clock
report_stage_area 6_clock
write_stage 6_clock
