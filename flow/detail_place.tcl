# Detailed placement stage

source [file join [file dirname [info script]] load.tcl]
read_stage 4_global
read_constraints $::env(SDC)
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# Remove the buffers and inverters that repair left without a load, which no route would reach
remove_unloaded_cells [concat $buffer_cells $inverter_cells]

# Put a buffer on every port, then repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_loads [llength [$scan_enable getITerms]]
puts "Scan enable port drives $scan_loads pins"
if {$scan_loads > 8} {
  puts "Error: scan_en drives $scan_loads pins without a buffer tree"
  exit 1
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
source $flow_dir/spare_coverage.tcl

# Check that every cell reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage_timing 5_detail
report_stage_area 5_detail
write_stage 5_detail
