# Spine clock arrival on the global routes and on the extracted wires

# Open the global routing stage on its routes, or the detailed routing stage on its
# extracted wires, as WIRES names
#
# ESTIMATE=platform estimates them from the platform's wire values, as the flow did
# before it read the extraction rules.
source flow/load.tcl
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "platform"} {
  unset -nocomplain estimate_by_extraction_rules
}
read_stage [expr {$::env(WIRES) eq "global" ? "7_route" : "8_detail_route"}] {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
if {$::env(WIRES) eq "global"} {
  read_guides $layout_dir/7_route.guide
  estimate_parasitics -global_routing
} else {
  read_spef $layout_dir/8_detail_route.spef
}

# Report the spine registers' mean, earliest and latest arrival, and each partition pin's
set arrivals {}
set partitions [get_cells -filter "ref_name == beam_port" *]
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_property $instance ref_name] eq "beam_port" || [get_property $instance is_memory]} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    lappend arrivals [expr {($early + $late) / 2}]
  }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
puts [format "Spine registers on %s wires: %d, mean %.3f ns, %.3f to %.3f ns" $::env(WIRES) [llength $arrivals] \
  [expr {$total / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
foreach instance $partitions {
  puts [format "Partition clock %s/clk on %s wires: %.3f ns" [get_full_name $instance] $::env(WIRES) \
    [min_clock_arrival [get_pins [get_full_name $instance]/clk] slow]]
}
