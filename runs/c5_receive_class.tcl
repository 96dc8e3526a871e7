# Crossbar receive paths of a routed partition

# Read the final stage at both corners with its extracted wires
source flow/load.tcl
source scripts/timing_setup.tcl
read_stage final {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $layout_dir/final.spef

# Report the worst setup and hold from the receive ports, and their registers' clock against the mean
set inputs [get_ports xbar_rx_*]
set setup [lindex [find_timing_paths -from $inputs -path_delay max -sort_by_slack] 0]
set hold_slow [lindex [find_timing_paths -from $inputs -path_delay min -sort_by_slack -corner slow] 0]
set hold_fast [lindex [find_timing_paths -from $inputs -path_delay min -sort_by_slack -corner fast] 0]
set registers {}
foreach endpoint [get_fanout -from $inputs -endpoints_only] {
  set register [get_property $endpoint instance]
  if {$register ne "" && ![get_property $register is_memory]} {
    lappend registers [get_pins -of_objects $register -filter "is_clock"]
  }
}
set registers [lsort -unique $registers]
set mean [mean_clock_arrival $clock_port slow]
set earliest [min_clock_arrival $registers slow]
puts [format "Crossbar receive: %d registers, setup %.3f ns (%s), hold %.3f ns slow and %.3f ns fast" \
  [llength $registers] [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
  [get_property $hold_slow slack] [get_property $hold_fast slack]]
puts [format "Crossbar receive clocks: earliest %.3f ns against a mean of %.3f ns at slow" $earliest $mean]
