# Timing of the ECO's changed endpoints in a sign-off run

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set run_dir $::env(RUN_DIR)
set corner $::env(CORNER)
set endpoint_file $::env(ENDPOINTS)
set output $::env(OUTPUT)
set label $::env(LABEL)

# Read the run's layout, extracted wires and effective constraints of one corner
#
# The run writes the constraints of each corner as it timed them, derates included, and
# its parasitics with the corner's wire scaling. Its database is of another schema, so
# the layout is read from its DEF.
set corner_dir [glob -nocomplain -type d $run_dir/timing/func/${corner}_*]
set spef [glob -nocomplain $run_dir/parasitics/${corner}_*.spef]
if {[llength $corner_dir] != 1 || [llength $spef] != 1 || ![file exists $run_dir/layout/final.def]} {
  stop "$run_dir has no single $corner corner with its layout, parasitics and constraints"
}
read_libraries $corner
read_physical_views
read_def $run_dir/layout/final.def
read_spef [lindex $spef 0]
read_sdc [lindex $corner_dir 0]/effective.sdc

# Report each endpoint's slack and its worst setup and hold path
set channel [open $endpoint_file]
set endpoints [split [string trim [read $channel]] "\n"]
close $channel
set report [open $output w]
foreach pin $endpoints {
  if {[llength [get_pins -quiet $pin]] != 1} {
    stop "no pin $pin in $run_dir/layout/final.def"
  }
  set setup [get_property [get_pins $pin] slack_max]
  set hold [get_property [get_pins $pin] slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    stop "$pin is not timed at $corner"
  }
  set line [format "Endpoint %s %s at %s: setup slack %.3f ns, hold slack %.3f ns" $pin $label $corner $setup $hold]
  puts $line
  puts $report $line
}
foreach pin $endpoints {
  foreach delay {max min} {
    with_output_to_variable text {report_checks -path_delay $delay -to $pin -fields {cap slew} -digits 3}
    puts $report $text
  }
}
close $report
puts "Changed paths: saved $output"
