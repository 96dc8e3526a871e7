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

# Give the mean clock arrival over the registers and SRAMs, midway between early and late
proc mean_clock_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    puts "Error: no arrival of $clock at a register"
    exit 1
  }
  return [expr {$total / $count}]
}

# Take a pad buffer out again, with its loads back on its input net
proc remove_clock_pad {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Delay the root until the mean arrival is release 2.0's
#
# The chip's tree was balanced to release 2.0's views, and the port budgets count
# from the mean arrival at the registers, so it must stay within 0.05 ns of it.
# Gates placed beside their registers took 0.4 ns out of the partition's tree.
# Each round tries every pad cell between the clock pin and the tree and keeps
# the one that comes nearest the target, while that is nearer than before.
set mean [mean_clock_arrival $clock_port slow]
puts [format "Clock mean arrival: %.3f ns, target %.3f ns" $mean $clock_mean_arrival]
set pads 0
while {abs($clock_mean_arrival - $mean) > $clock_mean_tolerance && $mean < $clock_mean_arrival} {
  set best ""
  foreach cell $clock_pad_cells {

    # Put the pad among the tree's first cells, so that it drives no long wire
    set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    set x 0
    set y 0
    set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $loads]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $loads]}]]]
    set pad [insert_buffer -buffer_cell $cell -net [$port_net getName] -location $location \
      -buffer_name clock_pad -net_name clock_pad]
    estimate_parasitics -placement
    set next [mean_clock_arrival $clock_port slow]
    if {$best eq "" || abs($next - $clock_mean_arrival) < abs([lindex $best 1] - $clock_mean_arrival)} {
      set best [list $cell $next]
    }
    remove_clock_pad [[ord::get_db_block] findInst [get_full_name $pad]]
    estimate_parasitics -placement
  }
  if {abs([lindex $best 1] - $clock_mean_arrival) >= abs($mean - $clock_mean_arrival)} {
    break
  }

  # Put the best pad in for good
  set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  insert_buffer -buffer_cell [lindex $best 0] -net [$port_net getName] -location $location \
    -buffer_name clock_pad -net_name clock_pad
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock_port slow]
  incr pads
  puts [format "Clock mean arrival: %.3f ns after a pad of %s" $mean [lindex $best 0]]
}
puts [format "Clock mean arrival: %.3f ns with %d pad cells, %+.3f ns from the target" $mean $pads \
  [expr {$mean - $clock_mean_arrival}]]
if {abs($mean - $clock_mean_arrival) > $clock_mean_limit} {
  puts [format "Error: the mean clock arrival is %.3f ns from release 2.0's, more than %.3f ns" \
    [expr {$mean - $clock_mean_arrival}] $clock_mean_limit]
  exit 1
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

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 6_clock
report_stage_area 6_clock
write_stage 6_clock
