# First global route of a layout, with its congestion report

# Open the clock tree stage
source flow/load.tcl
read_stage 6_clock {slow}

# Route once, as the global routing stage does before any repair
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(OUTPUT_DIR)
global_route -allow_congestion -verbose -congestion_report_file $::env(OUTPUT_DIR)/first_congestion.rpt
