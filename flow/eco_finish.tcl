# ECO final database and timing

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/eco_settings.tcl

# Read the spliced layout with both corners
read_libraries {slow fast}
read_physical_views
read_def $layout_dir/3_splice.def
set block [ord::get_db_block]
check_placement -verbose

# Check the antenna rules on the new wires
set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]
puts "Antenna violations after the ECO: $antenna_violations"
if {$antenna_violations > 0} {
  puts "Error: the ECO's wires break the antenna rules, see $report_dir/final_antenna.rpt"
  exit 1
}

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
puts "Saved $layout_dir/final.odb"

# Time both corners on the extracted wires, with scan enable held as in the functional mode
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_extracted_parasitics final
report_stage_timing final extracted
report_stage_area final

# Time the endpoints of the change list
set channel [open $layout_dir/changed_endpoints.txt]
set endpoints [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $report_dir/eco_endpoints_after.rpt w]
foreach pin $endpoints {
  set line [format "Endpoint %s after: setup slack %.3f ns, hold slack %.3f ns" $pin \
    [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
  puts $line
  puts $channel $line
}
foreach pin $endpoints {
  foreach delay {max min} {
    with_output_to_variable text {report_checks -path_delay $delay -to $pin -fields {cap slew} -digits 3}
    puts $channel $text
  }
}
close $channel
