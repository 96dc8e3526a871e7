# Top timing from the hand-off views

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set output_dir $::env(OUTPUT_DIR)
set tolerance $::env(TOLERANCE_NS)
file mkdir $output_dir

# Take the partitions' LEF and Liberty from the hand-off, and nothing from the layout
set partition [lindex $partition_masters 0]
set ::env(PARTITION_VIEWS) [expr {[info exists ::env(PARTITION_HANDOFF)] ? $::env(PARTITION_HANDOFF) : "$handoff_dir/$partition"}]
set top_dir $handoff_dir/$level
foreach file [list $::env(PARTITION_VIEWS)/$partition.lef $top_dir/$level.v $top_dir/${level}_func.sdc $top_dir/$level.spef] {
  if {![file exists $file]} {
    stop "no $file in the hand-off"
  }
}

# Link the top's routed netlist in a fresh session, both corners loaded as in the flow
read_physical_views
read_libraries {slow fast}
read_verilog $top_dir/$level.v
link_design $level

# Read the constraints before the parasitics, in the flow's order
set ::clock_tree_built 1
read_constraints $top_dir/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $top_dir/$level.spef
set missing [unannotated_drivers]
if {[llength $missing] > 0} {
  stop "$top_dir/$level.spef does not cover the netlist: [llength $missing] drivers without parasitics, such as [lindex $missing 0]"
}

# Read the flow's own figures of the routed top
set flow_report $layout_dir/reports/final_wns.rpt
if {![file exists $flow_report]} {
  stop "no $flow_report"
}
set text [read [set channel [open $flow_report]]]
close $channel
set flow [dict create]
foreach {key pattern} {setup {worst slack max (\S+)} tns {tns max (\S+)} hold {worst slack min (\S+)}} {
  if {![regexp -line "^$pattern\$" $text -> value] || ![string is double -strict $value]} {
    stop "no '$pattern' in $flow_report"
  }
  dict set flow $key $value
}

# Compare the figures
set here [dict create \
  setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set lines [list "Read-back timing of $level from $handoff_dir, tolerance $tolerance ns" \
  "Flow figures: $flow_report"]
set failures 0
foreach {key what} {setup "setup WNS" tns "setup TNS" hold "hold WNS"} {
  set difference [expr {[dict get $here $key] - [dict get $flow $key]}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%s %s: hand-off %.3f ns, flow %.3f ns, difference %+.3f ns" $verdict $what \
    [dict get $here $key] [dict get $flow $key] $difference]
}
report_checks -path_delay max -digits 3 > $output_dir/readback_setup.rpt
report_checks -path_delay min -digits 3 > $output_dir/readback_hold.rpt
set channel [open $output_dir/readback_timing.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failures > 0} {
  puts "Read-back timing: $failures figures differ from the flow's"
  exit 1
}
puts "Read-back timing: the hand-off views give the flow's timing of $level"
