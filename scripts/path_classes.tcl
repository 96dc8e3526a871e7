# Setup endpoints of one stage of a level, sorted into path classes
#
# Reads a saved stage at the slow corner with the level's functional constraints, as
# the flow timed it: scan flops, clock gates, on-chip variation and uncertainty all
# come from the constraints. Every setup endpoint's worst path is put into one class:
#
#   register port      either end on ctl_clk, or a csr_ or cfg_ pin or port, scan ports apart
#   crossbar           a partition's xbar_ port, or a pin of a partition's xbar_ port at the top
#   SRAM read capture  from an SRAM's clock pin to the register that captures its read
#   SRAM input setup   into an SRAM's address, data or enable pin
#   port               to or from another port of the level, or another pin of a partition
#   logic depth        register to register inside the level
#
# For each class the report gives the count of failing endpoints, their WNS and TNS,
# and the worst path, failing or not.

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set stage $::env(STAGE)
set output_dir $::env(OUTPUT_DIR)
set name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "path_classes_${level}_$stage"}]
file mkdir $output_dir

if {![file exists $layout_dir/$stage.odb]} {
  stop "no database $layout_dir/$stage.odb"
}

# Read the stage at the slow corner, with the wires that the flow timed it with
set stages {1_floorplan 2_scan 3_grid 4_global 5_detail 6_clock 7_route 8_detail_route 9_eco final}
set index [lsearch -exact $stages $stage]
if {$index < 0} {
  stop "unknown stage $stage"
}
read_stage $stage slow

# Leave scan enable free where the flow does, from the tree to the last repair
set ::scan_en_free [expr {$stage in {6_clock 7_route 8_detail_route 9_eco}}]
set tree [expr {$index >= [lsearch -exact $stages 6_clock]}]
set ::clock_tree_built $tree
read_constraints $::env(SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$index >= [lsearch -exact $stages 8_detail_route]} {
  if {![file exists $layout_dir/$stage.spef]} {
    stop "no extracted wires $layout_dir/$stage.spef"
  }
  read_spef $layout_dir/$stage.spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# Sort one endpoint's worst path into its class
set classes {"register port" crossbar "SRAM read capture" "SRAM input setup" port "logic depth"}
proc pin_is_memory {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [get_property [get_property $pin instance] is_memory]
}
proc pin_is_partition {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property [get_property $pin instance] ref_name] in $::partition_masters}]
}
proc pin_port_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  if {[pin_is_partition $pin]} {
    return [get_property $pin lib_pin_name]
  }
  return ""
}
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set clocks {}
  foreach clock [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]] {
    if {$clock ne "" && $clock ne "NULL"} {
      lappend clocks [get_name $clock]
    }
  }
  set start_port [pin_port_name $start]
  set end_port [pin_port_name $end]
  if {[regexp {^scan_} $start_port] || [regexp {^scan_} $end_port]} {
    return port
  }
  if {"ctl_clk" in $clocks || [regexp {^(csr|cfg)_} $start_port] || [regexp {^(csr|cfg)_} $end_port]} {
    return "register port"
  }
  if {[regexp {^xbar_} $start_port] || [regexp {^xbar_} $end_port]} {
    return crossbar
  }
  if {[pin_is_memory $start]} {
    return "SRAM read capture"
  }
  if {[pin_is_memory $end]} {
    return "SRAM input setup"
  }
  if {$start_port ne "" || $end_port ne ""} {
    return port
  }
  return "logic depth"
}

# Walk every setup endpoint's worst path
foreach class $classes {
  set count($class) 0
  set endpoints($class) 0
  set wns($class) ""
  set tns($class) 0.0
  set worst($class) ""
}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set class [path_class $path_end]
  incr endpoints($class)
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $path_end]
  }
  if {$slack < 0} {
    incr count($class)
    set tns($class) [expr {$tns($class) + $slack}]
  }
}
if {[llength $ends] == 0} {
  stop "no setup endpoint is timed in $layout_dir/$stage.odb"
}

# Write the table, its CSV and the worst path of each class
set lines {}
lappend lines "Path classes of $level at $stage, slow corner, wires $wires"
lappend lines "Constraints: $::env(SDC), scan enable [expr {$::scan_en_free ? "free" : "held low"}]; clocks [lmap clock [all_clocks] {format "%s %.4f ns" [get_name $clock] [get_property $clock period]}]"
lappend lines [format "Whole level: WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines ""
lappend lines [format "%-18s %9s %9s %9s %9s  %s" class endpoints failing wns_ns tns_ns "worst path"]
set csv [list "level,stage,class,endpoints,failing,wns_ns,tns_ns,startpoint,endpoint"]
set report [open $output_dir/$name.rpt w]
foreach class $classes {
  if {$worst($class) eq ""} {
    lappend lines [format "%-18s %9d %9s %9s %9s  no path" $class 0 - - -]
    lappend csv [join [list $level $stage $class 0 0 {} {} {} {}] ,]
    continue
  }
  lassign $worst($class) slack startpoint endpoint path_end
  lappend lines [format "%-18s %9d %9d %9.3f %9.3f  %s to %s" $class $endpoints($class) $count($class) $slack \
    $tns($class) $startpoint $endpoint]
  lappend csv [join [list $level $stage "\"$class\"" $endpoints($class) $count($class) [format %.4f $slack] \
    [format %.4f $tns($class)] $startpoint $endpoint] ,]
  puts $report "Worst path of class $class"
  with_output_to_variable text {
    report_checks -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
      -path_delay max -fields {fanout cap slew} -digits 3
  }
  puts $report $text
}
close $report
set channel [open $output_dir/$name.txt w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $output_dir/$name.csv w]
puts $channel [join $csv "\n"]
close $channel
puts [join $lines "\n"]
puts "Path classes: saved $output_dir/$name.txt, .csv and .rpt"
