# Floorplan stage

source [file join [file dirname [info script]] load.tcl]

# Read the netlist
read_physical_views
read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC)

# Size the die and place the macros
source $flow_dir/$level/floorplan.tcl

# Lay the tracks on the cell grid
foreach layer $thin_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
foreach {layer offset pitch} $thick_tracks {
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# Remove the rows under the macros and their rails beside them
cut_rows -halo_width_x [lindex $row_cut_halo 0] -halo_width_y [lindex $row_cut_halo 1]

# Place the pins on their edges
source $flow_dir/$level/pins.tcl
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

report_stage_area 1_floorplan
write_stage 1_floorplan
