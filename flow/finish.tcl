# Fill and final timing

source [file join [file dirname [info script]] load.tcl]
read_stage 9_eco {slow fast}

# Fill the rows and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the antenna rules once more
set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]
puts "Antenna violations at the end: $antenna_violations"

# Save the layout before extraction
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
puts "Saved $layout_dir/final.odb"

# Time both corners on the extracted wires, with scan enable held as in the functional mode
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
read_extracted_parasitics final
report_stage_timing final extracted
report_clock_skew > $report_dir/final_clock_skew.rpt
report_stage_area final

# Check that every register and SRAM clock pin arrives within the level's window
if {[info exists clock_window]} {
  set window [report_clock_window final $clock_port {slow fast}]
  if {$window > $clock_window} {
    puts [format "Error: the clock arrivals spread over %.3f ns, more than the window of %.3f ns" $window $clock_window]
    exit 1
  }
}

# Check the window that the partitions' registers share with the spine's, and the insertion through both levels
if {[llength $partition_masters] > 0} {
  source $flow_dir/joint_clock_window.tcl
  check_joint_clock_window final {slow fast}
}
