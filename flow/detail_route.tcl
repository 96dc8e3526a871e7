# Detailed routing stage

source [file join [file dirname [info script]] load.tcl]
read_stage 7_route {slow fast}

# Time the built tree, with scan enable free
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
read_guides $layout_dir/7_route.guide

# Start only from global routes within the level's overflow bound, where it sets one
#
# The bound is held to the router's own total in the final congestion report of the
# global routing stage's log.
if {[info exists route_overflow_limit]} {
  set log [open $layout_dir/logs/7_route.log]
  set overflow ""
  foreach {match tracks} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} [read $log]] {
    set overflow $tracks
  }
  close $log
  if {$overflow eq ""} {
    puts "Error: no final congestion report in $layout_dir/logs/7_route.log"
    exit 1
  }
  if {$overflow > $route_overflow_limit} {
    puts "Error: the global routes overflow by $overflow tracks, over the bound of $route_overflow_limit"
    exit 1
  }
  puts "Global routes overflow by $overflow tracks, bound $route_overflow_limit"
}

# Route on the tracks
lassign [split $signal_routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/8_detail_route_drc.rpt -verbose 1

# Repair what the router left of the antenna rules, and route the repairs
set antenna_violations [check_antennas -report_file $report_dir/8_detail_route_antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_connect
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/8_detail_route_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $report_dir/8_detail_route_antenna.rpt]
}
puts "Antenna violations after routing: $antenna_violations"

# Time the extracted wires
read_extracted_parasitics 8_detail_route
report_stage_timing 8_detail_route extracted
report_stage_area 8_detail_route
write_stage 8_detail_route
