# Beam port pin edges

# Keep the spine and modem interfaces on their edges
set_io_pin_constraint -pin_names [ports_matching $spine_edge_ports] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching $outer_edge_ports] -region top:*

# Put the crossbar pins on the half of the spine edge that faces the die's middle
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
if {[info exists crossbar_edge_ports]} {
  set_io_pin_constraint -pin_names [ports_matching $crossbar_edge_ports] \
    -region bottom:[expr {$die_width / 2}]-[expr {$die_width - $pin_corner_avoidance}]
}

# Bring the clock in at the middle of the spine edge
set clock_x [round_down [expr {$die_width / 2}] $track_x_pitch]
place_pin -pin_name $clock_port -layer $vertical_pin_layer -location [list $clock_x 0] -force_to_die_boundary

# Fix every pin at its frozen position
if {[info exists frozen_pins]} {
  source $flow_dir/$level/$frozen_pins
}
