# Port timing of a partition, from its layout or from its Liberty view

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set corner $::env(CORNER)
set source $::env(PORT_SOURCE)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

# Load the routed partition with its extracted wires, or its view in a wrapper
#
# The wrapper is written from the routed netlist's port list, so both sessions
# have the same top ports and the same constraints can be read in either.
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$layout_dir/final.v"}]
if {$source eq "layout"} {
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$layout_dir/final.spef"}]
  read_libraries $corner
  read_db $layout_dir/final.odb
} elseif {$source eq "view"} {
  set view_file $::env(VIEW_LIB)
  if {![file exists $view_file]} {
    stop "no view $view_file"
  }
  read_liberty $view_file
  set text [read [set channel [open $netlist]]]
  close $channel
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text]
  if {[llength $declarations] == 0} {
    stop "no port declarations in $netlist"
  }
  set names [lmap line $declarations {string trimright [lindex $line end] ";"}]
  set wrapper $output_dir/${level}_${corner}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "// Written by scripts/port_timing.tcl around the $level view"
  puts $channel "module ${level}_view ([join $names {, }]);"
  foreach line $declarations {
    puts $channel "  [string trim $line]"
  }
  puts $channel "  $level u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_view
} else {
  stop "PORT_SOURCE must be layout or view, not $source"
}

# Read the mode's constraints without the driving cells, as the views are written
set sdc_text [read [set channel [open $::env(SDC)]]]
close $channel
set port_sdc $output_dir/${level}_${corner}_${source}.sdc
set channel [open $port_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_flat_constraints $port_sdc
set_propagated_clock [all_clocks]
if {$source eq "layout"} {
  read_spef $spef
  set missing [unannotated_drivers]
  if {[llength $missing] > 0} {
    stop "$spef does not cover $level: [llength $missing] drivers without parasitics, such as [lindex $missing 0]"
  }
}

# Count every port from the clock edge itself
#
# The constraints place the port delays at the mean arrival of the registers,
# which the view has none of. Zero delays from the clock edge give both sessions
# the same reference.
set clock ""
foreach candidate [all_clocks] {
  if {$clock_port in [lmap pin [get_property $candidate sources] {get_full_name $pin}]} {
    set clock $candidate
  }
}
if {$clock eq ""} {
  stop "no clock on the $clock_port port of $level"
}
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports $clock_port]]
set_input_delay 0.0 -clock $clock $inputs
set_output_delay 0.0 -clock $clock [all_outputs]

# Take the worst slack of each port, check and transition
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

puts "Port timing: $level $source at $corner"
set rows {}
foreach port [concat $inputs [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "from" : "to"}]
  foreach delay {max min} {
    foreach transition {rise fall} {
      lappend rows [list $name $direction $delay $transition [worst_slack -${transition}_$side $port -path_delay $delay]]
    }
  }
}

# Write the table
set csv_file $output_dir/${level}_${corner}_${source}.csv
set channel [open $csv_file w]
puts $channel "port,direction,delay,transition,slack_ns"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
puts "Port timing: [llength $rows] rows in $csv_file"
