# Clock tree stage

source [file join [file dirname [info script]] load.tcl]
read_stage 5_detail {slow fast}

# Leave scan enable free, so that the shift paths get hold repair too
set ::scan_en_free 1
read_constraints $::env(SDC)
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# Build the tree from the clock pin
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
report_clock_skew > $report_dir/6_clock_skew.rpt

# Clock each SRAM no later than the registers that capture its read, at the slow corner
#
# The builder balances an SRAM clock pin against the registers, but the pin's
# load gives its leaf buffer a slow edge, so the SRAM arrived up to 0.2 ns after
# its capture registers and the read lost that much of its period. A late SRAM
# pin moves to the net ahead of its leaf buffer, one level at a time, and a leaf
# buffer left without a load is removed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
foreach sram [get_cells -filter "is_memory" *] {
  set sram_name [get_full_name $sram]
  set captures {}
  foreach endpoint [get_fanout -from [get_pins $sram_name/$sram_data_pins] -endpoints_only] {
    set register [get_property $endpoint instance]
    if {$register ne "" && ![get_property $register is_memory]} {
      lappend captures {*}[get_pins -of_objects $register -filter "is_clock"]
    }
  }
  set capture_arrival [min_clock_arrival $captures slow]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set sram_arrival [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow]
    if {$sram_arrival <= $capture_arrival} {
      break
    }
    set iterm [$block findITerm $sram_name/$sram_clock_pin]
    set leaf_net [$iterm getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    if {![matches_any [[$leaf_buffer getMaster] getName] $buffer_cells]} {
      break
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]
    puts [format "SRAM clock %s: %.3f ns after its capture registers, moved ahead of %s" $sram_name \
      [expr {$sram_arrival - $capture_arrival}] [$leaf_buffer getName]]
    $iterm disconnect
    $iterm connect $parent_net
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf_net
    }
    estimate_parasitics -placement
  }
  puts [format "SRAM clock %s: %.3f ns, capture registers from %.3f ns" $sram_name \
    [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow] $capture_arrival]
}

# Time the ports from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 6_clock_tree

# Repair setup, then hold with a margin at the SRAM inputs
repair_timing -setup
set_sram_hold_margin $sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_sram_hold_margin 0

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 6_clock
report_stage_area 6_clock
write_stage 6_clock
