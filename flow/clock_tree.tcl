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

# Time the ports from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
