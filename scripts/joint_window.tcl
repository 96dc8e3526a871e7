# Shared clock window of the top and its partitions

source [file join [file dirname [info script]] .. flow load.tcl]
source $flow_dir/joint_clock_window.tcl
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
set report_dir $::env(OUTPUT_DIR)
file mkdir $report_dir

# Load the stage with its extracted wires, or with wires estimated from placement
read_stage $stage {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[file exists $layout_dir/$stage.spef]} {
  read_spef $layout_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

check_joint_clock_window $stage {slow fast}
puts "Joint clock window: every limit met at $stage"
