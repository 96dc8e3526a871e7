# Global placement stage

source [file join [file dirname [info script]] load.tcl]
read_stage 3_grid
read_constraints $::env(SDC)
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# Fix the registers that a level places itself
if {[info exists pair_channel_cells]} {
  source $flow_dir/$level/channel_cells.tcl
}

# Place the cells with floating pins, then the pins beside their cells
global_placement -skip_io -density $place_density
source $flow_dir/$level/pins.tcl
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

# Place for timing
global_placement -timing_driven -density $place_density
report_stage_timing 4_global_unstitched

# Stitch the chains by location, bring the scan pins to the chain ends and settle the new nets
source $flow_dir/scan_stitch.tcl
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks
global_placement -incremental -timing_driven -density $place_density

# Fix the spare clusters where the registers have settled, and stitch again to take their flops
source $flow_dir/spare_cells.tcl
source $flow_dir/scan_stitch.tcl
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

# Drop the blockages that only bound the density, which guide global placement alone
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
report_stage_timing 4_global
report_stage_area 4_global
source $flow_dir/spare_coverage.tcl
source $flow_dir/placement_checks.tcl
write_stage 4_global
write_verilog $layout_dir/4_global.v
