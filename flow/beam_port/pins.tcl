# Beam port pin edges

# Keep the spine and modem interfaces on their edges
set_io_pin_constraint -pin_names [ports_matching $spine_edge_ports] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching $outer_edge_ports] -region top:*

# Bring the clock in at the middle of the spine edge
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set clock_x [round_down [expr {$die_width / 2}] $track_x_pitch]
place_pin -pin_name $clock_port -layer $vertical_pin_layer -location [list $clock_x 0] -force_to_die_boundary

# Fix every pin at its frozen position
if {[info exists frozen_pins]} {
  source $flow_dir/$level/$frozen_pins
}
