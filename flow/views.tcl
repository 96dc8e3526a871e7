# Abstract and timing views of a routed level, one view a session

source [file join [file dirname [info script]] load.tcl]
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Write the abstract from the routed partition
if {$view eq "abstract"} {
  read_db $layout_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "Saved $view_dir/$level.lef"
  exit 0
}

# Load one corner alone, since a session with several gives the fast view slow clock-to-output times.
# The sink latency table takes both corners in one session, as the clock report does.
set corners [expr {$view eq "sinks" ? {slow fast} : $view}]
read_libraries $corners
read_db $layout_dir/final.odb

# Time the ports without the driving cells, which name the slow library and count into every arc
set sdc_text [read [set channel [open $::env(SDC)]]]
close $channel
set view_sdc $view_dir/${level}_$view.sdc
set channel [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# Time the extracted wires of the routed partition
read_spef $layout_dir/final.spef

# Tabulate the earliest and latest clock latency from the clock pin to the registers and
# SRAMs, over a range of slews at the pin, for the top's guard of the window it shares
#
# Each pin counts midway between its early and late arrival, as in the clock report.
if {$view eq "sinks"} {
  set sink_slews {0 0.025 0.05 0.1 0.2 0.4 0.8}
  set table $view_dir/${level}_sink_latency.csv
  set channel [open $table w]
  puts $channel corner,clock_pin,clock_slew_ns,sinks,earliest_ns,latest_ns,earliest_pin,latest_pin
  foreach slew $sink_slews {
    set_input_transition $slew [get_ports $clock_port]
    foreach corner $corners {
      set arrivals {}
      foreach pin [all_registers -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {![regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
          puts "Error: no clock arrives at [get_full_name $pin] at $corner"
          exit 1
        }
        lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
      }
      set arrivals [lsort -real -index 0 $arrivals]
      lassign [lindex $arrivals 0] earliest earliest_pin
      lassign [lindex $arrivals end] latest latest_pin
      puts $channel [format "%s,%s,%g,%d,%.4f,%.4f,%s,%s" $corner $clock_port $slew [llength $arrivals] \
        $earliest $latest $earliest_pin $latest_pin]
      puts [format "Sink latency at %s with a clock slew of %g ns: %.3f to %.3f ns over %d sinks" $corner $slew \
        $earliest $latest [llength $arrivals]]
    }
  }
  close $channel
  puts "Saved $table"
  exit 0
}
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
puts "Saved $view_dir/${level}_$view.lib"
