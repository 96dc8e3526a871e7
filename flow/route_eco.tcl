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
