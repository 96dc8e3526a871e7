# Global routing stage

source [file join [file dirname [info script]] load.tcl]
read_stage 6_clock {slow fast}

# Time the built tree, with scan enable free
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# Derate the thin layers for detailed routing
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -allow_congestion -verbose
report_stage_timing 7_route_unrepaired global_routing

# Repair on the routed wires and route the touched nets again
global_route -start_incremental
repair_timing -setup
set_sram_hold_margin $sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_sram_hold_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion.rpt
check_placement -verbose
report_stage_timing 7_route global_routing
report_stage_area 7_route
write_stage 7_route
write_guides $layout_dir/7_route.guide
