# Timing repair on the routed design

source [file join [file dirname [info script]] load.tcl]
read_stage 8_detail_route {slow fast}

# Time the built tree on the extracted wires, with scan enable free
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
read_spef $layout_dir/8_detail_route.spef
report_stage_timing 9_eco_before extracted

# Note each cell's master and place, and each net's pins
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair loads with the margin for sign-off's wires, then setup, then hold with a
# margin at the SRAM inputs
global_route -start_incremental

# Clock the registers behind the listed inputs later where setup needs it and hold allows
#
# The global routing stage clocked them a margin after the mean, but once routed some leaf
# groups came out early again and their setup missed by up to 0.029 ns, with 0.2 ns of hold
# slack. On the extracted wires a group whose worst setup slack is under the target gets
# one more buffer of its own, where its hold slack stays above the floor.
if {[info exists eco_input_setup_target]} {
  set groups [dict create]
  foreach endpoint [get_fanout -from [get_ports $mean_clocked_inputs] -endpoints_only] {
    set register [get_property $endpoint instance]
    if {$register eq "" || [get_property $register is_memory]} {
      continue
    }
    set clock_pin [get_pins -of_objects $register -filter "is_clock"]
    set net [[$block findITerm [get_full_name $clock_pin]] getNet]
    dict lappend groups [$net getName] [list $endpoint $clock_pin]
  }
  foreach {net_name members} $groups {
    set endpoints [lsort -unique [lmap member $members {lindex $member 0}]]
    set clock_pins [lsort -unique [lmap member $members {lindex $member 1}]]
    set setup [get_property [lindex [find_timing_paths -to $endpoints -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $endpoints -path_delay min -sort_by_slack] 0] slack]
    if {$setup >= $eco_input_setup_target || $hold < $eco_input_hold_floor} {
      continue
    }
    set x 0
    set y 0
    foreach pin $clock_pins {
      lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    insert_buffer -buffer_cell $mean_clock_buffer -load_pins $clock_pins \
      -location [list [ord::dbu_to_microns [expr {$x / [llength $clock_pins]}]] [ord::dbu_to_microns [expr {$y / [llength $clock_pins]}]]] \
      -buffer_name input_clock -net_name input_clock
    puts [format "Input registers on %s: %d, setup %.3f ns and hold %.3f ns before, setup %.3f ns and hold %.3f ns after a buffer" \
      $net_name [llength $clock_pins] $setup $hold \
      [get_property [lindex [find_timing_paths -to $endpoints -path_delay max -sort_by_slack] 0] slack] \
      [get_property [lindex [find_timing_paths -to $endpoints -path_delay min -sort_by_slack] 0] slack]]
  }
}

# Clock the partitions' registers no earlier than a tolerance before the routed mean
#
# The tree holds the partitions' clock pins only within the joint clock window, so the
# middle of a partition's register latency can fall well before the spine's mean. A top
# input's budget counts from the spine's mean, so a partition clocked early loses the
# difference. Every partition pin gets one more buffer of its own in each round, so that
# the partitions stay alike, until the middle of the earliest one's register latency, from
# its views' sink table, is within the tolerance of the mean.
if {[info exists partition_clock_tolerance]} {
  set mean [mean_clock_arrival $clock_port slow]
  set partition_pins {}
  foreach master $partition_masters {
    set channel [open $::env(PARTITION_VIEWS)/${master}_sink_latency.csv]
    set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    set latency ""
    foreach row $rows {
      lassign [split $row ,] corner pin slew sinks earliest latest
      if {$corner eq "slow" && $latency eq ""} {
        set latency [expr {($earliest + $latest) / 2}]
        set partition_pin $pin
      }
    }
    if {$latency eq ""} {
      puts "Error: no slow row in the sink latency table of $master"
      exit 1
    }
    foreach instance [get_cells -filter "ref_name == $master" *] {
      lappend partition_pins [list [get_full_name $instance]/$partition_pin $latency]
    }
  }
  proc earliest_partition {partition_pins} {
    set earliest ""
    foreach item $partition_pins {
      lassign $item pin_name latency
      set registers [expr {[min_clock_arrival [get_pins $pin_name] slow] + $latency}]
      if {$earliest eq "" || $registers < $earliest} {
        set earliest $registers
      }
    }
    return $earliest
  }
  set before [earliest_partition $partition_pins]
  set rounds 0
  while {[earliest_partition $partition_pins] < $mean - $partition_clock_tolerance && $rounds < $partition_clock_buffers} {
    foreach item $partition_pins {
      set pin_name [lindex $item 0]
      set pin_box [[$block findITerm $pin_name] getBBox]
      insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]] \
        -buffer_name partition_clock -net_name partition_clock
    }
    incr rounds
  }
  puts [format "Partition clocks: earliest registers from %.3f to %.3f ns against a mean of %.3f ns, %d buffers each" \
    $before [earliest_partition $partition_pins] $mean $rounds]
  foreach item $partition_pins {
    puts [format "Partition clock %s: %.3f ns" [lindex $item 0] [min_clock_arrival [get_pins [lindex $item 0]] slow]]
  }
}
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
bound_crossbar_repair $crossbar_repair_delay
repair_timing -setup {*}[expr {[info exists eco_setup_margin] ? [list -setup_margin $eco_setup_margin] : {}}]
bound_crossbar_repair 0
set_sram_hold_margin $sram_hold_margin
set_scan_input_hold_margin $scan_input_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_sram_hold_margin 0
set_scan_input_hold_margin 0

# Trim the mean clock arrival to release 2.0's on the extracted wires
#
# Release 2.0's figures are the routed levels' of record r5, which the clock
# report judges, because the global routes foretold the top's routed mean only to
# between -0.08 and +0.16 ns.
if {[info exists clock_mean_reference]} {
  trim_clock_root [dict create slow [dict get $clock_mean_reference slow all] \
    fast [dict get $clock_mean_reference fast all]]
}

# Give the listed load pins a buffer of their own, which routes their nets anew
foreach pin_name $eco_buffered_pins {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set location [lmap value [[[$block findITerm [get_full_name $pin]] getInst] getLocation] {ord::dbu_to_microns $value}]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location -buffer_name eco_split \
    -net_name eco_split
  puts "ECO: [get_full_name $pin] given a buffer of its own"
}
buffer_bare_ports
detailed_placement
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed_cells $name
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $changed_cells} {
      set touched 1
      break
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [llength $changed_cells] cells added, resized or moved, $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental
lassign [split $signal_routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/9_eco_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $report_dir/9_eco_antenna.rpt]
puts "Antenna violations after the repair: $antenna_violations"

read_extracted_parasitics 9_eco
report_stage_timing 9_eco extracted
report_stage_area 9_eco
write_stage 9_eco
