# ECO routing of the changed nets, every other wire held

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/eco_settings.tcl

# Read the edited layout from its DEF
#
# The router moves wires of other nets to make way for new ones, even those marked
# fixed. A special net's wires are never moved, so every routed net but the changed
# ones becomes special here, with its own shapes. This scratch session starts from
# the DEF, since converting wires read from the database stopped the router.
read_physical_views
read_def $layout_dir/1_edit.def
set block [ord::get_db_block]
set channel [open $layout_dir/changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel

# Hold every other routed net as special wires of the same shapes
set held_nets {}
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special_wire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets [$net getName]
}
puts "ECO: [llength $held_nets] nets held as special wires, $shapes shapes"

# Route the changed nets on the layers of the change
set_routing_layers -signal $eco_routing_layers
lassign [split $eco_routing_layers -] bottom_layer top_layer
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing \
  -output_drc $report_dir/eco_route_drc.rpt -verbose 1

# Drop the held shapes again, so that the DEF carries the wires of the changed nets alone
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getName] ni $held_nets} {
    continue
  }
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $layout_dir/2_route.def
puts "Saved $layout_dir/2_route.def"
