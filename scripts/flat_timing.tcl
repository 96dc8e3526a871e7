# Flat timing of the top with its partitions

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set corner $::env(CORNER)
set export_dir $::env(EXPORT_DIR)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

# Link both levels at one corner
read_export $export_dir $level
set tree $::exported($level,tree)
set ::clock_tree_built $tree
set partitions [read_flat_design $export_dir [list $corner]]
check_annotation $partitions $output_dir/flat_${corner}_unannotated.txt
read_flat_constraints $::env(SDC)

# Propagate the clocks through both levels once the top has its tree
if {$tree} {
  set_propagated_clock [all_clocks]
  set clock_model "clocks propagated through both levels"
} else {

  # Find the switch clock on the top's port
  set clock_port [get_ports $partition_clock_port]
  set switch_clock ""
  foreach clock [all_clocks] {
    if {[get_full_name $clock_port] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      set switch_clock $clock
    }
  }
  if {$switch_clock eq ""} {
    stop "no clock is defined on the top's $partition_clock_port port"
  }
  set clock_name [get_name $switch_clock]
  set period [get_property $switch_clock period]
  set waveform [lmap edge [$switch_clock waveform] {sta::time_sta_ui $edge}]

  # Start each partition's tree at its clock pin
  #
  # Without a tree the top's clock net is one unbuffered net, whose slew would
  # reach every partition root. The roots get the slew that the partition's
  # own constraints give its clock pin instead, a buf_4 driving the pin (0.151
  # and 0.066 ns on the routed partition). Defining the clock again under its
  # own name keeps its uncertainty and port delays.
  set roots {}
  foreach instance $partitions {
    lappend roots {*}[get_pins -of_objects [get_nets $instance/$partition_clock_port] -filter "direction == input"]
  }
  create_clock -name $clock_name -period $period -waveform $waveform [concat [list $clock_port] $roots]
  set switch_clock [get_clocks $clock_name]
  set_propagated_clock $roots
  set root_slew [dict get {slow 0.151 fast 0.066} $corner]
  set_assigned_transition $root_slew $roots

  # Put the top's own sinks and ports at the partitions' mean insertion, where its tree will balance them
  set total 0.0
  set count 0
  foreach sink [clock_sinks] {
    set pin [lindex $sink 0]
    if {[regexp "^([join $partitions |])/" [get_full_name $pin]]} {
      set found [pin_clock_arrivals $pin]
      if {[dict exists $found $clock_name]} {
        set total [expr {$total + [dict get $found $clock_name]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    stop "no partition sink sees $clock_name"
  }
  set mean [expr {$total / $count}]
  set_clock_latency $mean $switch_clock
  set clock_model [format "the top has no clock tree yet, so its own registers, SRAMs and ports are ideal at the\
    partitions' mean insertion of %.3f ns, and each partition's tree starts at its clock pin with a slew of %.3f ns" \
    $mean $root_slew]
}
puts "Flat timing: $clock_model"

# Start the report
set lines {}
set rows {}
set failures 0
lappend lines "Flat timing at the $corner corner"
lappend lines "Top: $level at $::exported($level,stage), wires $::exported($level,wires)"
foreach master $partition_masters {
  lappend lines "Partitions: $master at $::exported($master,stage), wires $::exported($master,wires),\
    instances [join $partitions {, }]"
}
lappend lines "Clocks: $clock_model"
lappend lines ""

# Report the worst slack and total negative slack of both checks
puts "Flat timing: worst and total slack"
foreach delay {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set missed 0
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      incr missed
    }
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%s %s: WNS %.3f ns, TNS %.3f ns, %d endpoints failing" $verdict $check $worst $total $missed]
  lappend rows [list summary $check {} {} [format %.4f $worst] [format %.4f $total] {} {} $verdict]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {cap slew} -digits 3 \
  > $output_dir/flat_${corner}_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {cap slew} -digits 3 \
  > $output_dir/flat_${corner}_hold_paths.rpt
lappend lines ""

# Find the worst path between two sets of instances
proc worst_path {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
  }]] 0]
  return $worst
}

# Sort the registers and SRAMs by partition, the rest being the spine's
set owners [concat $partitions spine]
foreach owner $owners {
  set registers($owner) {}
}
foreach cell [all_registers -cells] {
  set owner spine
  regexp "^([join $partitions |])/" [get_full_name $cell] -> owner
  lappend registers($owner) $cell
}

# Pick registers by name inside a partition
proc registers_matching {instance pattern} {
  set found {}
  foreach cell $::registers($instance) {
    if {[string match "$instance/$pattern" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    stop "no register matches $instance/$pattern"
  }
  return $found
}

# The top's share of a path from one partition to another
#
# The share runs from the last cell pin inside the source partition (the output of
# its port driver) to the first cell pin inside the target partition, so it holds
# the top's wires and cells and the wires on both sides of the partition pins.
proc top_share {path_end source target} {
  set leaving ""
  set entering ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[string match "$source/*" $name] && $entering eq ""} {
      set leaving $arrival
    } elseif {[string match "$target/*" $name] && $leaving ne "" && $entering eq ""} {
      set entering $arrival
    }
  }
  if {$leaving eq "" || $entering eq ""} {
    return ""
  }
  return [expr {$entering - $leaving}]
}

# The top's pin-to-pin budget of a crossbar path, release 2.1's from the Specification unless the
# product gives its own
set top_budget [expr {[info exists ::env(CROSSBAR_TOP_NS)] ? $::env(CROSSBAR_TOP_NS) : 3.8}]

# Report the worst crossbar path of every ordered pair of partitions
#
# A setup row's second figure is the top's share of that path, which must stay within
# the top's budget, so that each level's own budget holds the crossbar at sign-off.
puts "Flat timing: crossbar pairs"
lappend lines [format "Crossbar: the top's share of each setup path is judged against %.3f ns" $top_budget]
lappend lines [format "%-10s %-10s %-6s %9s %9s  %s" from to check slack_ns top_ns "startpoint and endpoint"]
foreach source $partitions {
  foreach target $partitions {
    if {$source eq $target} {
      continue
    }
    set senders [registers_matching $source u_transmit.xbar_tx_*]
    set receivers [registers_matching $target u_egress.rx_*]
    foreach delay {max min} check {setup hold} {
      set worst [worst_path $senders $receivers $delay]
      if {$worst eq ""} {
        incr failures
        lappend lines [format "%-10s %-10s %-6s %9s  FAIL no crossbar path found" $source $target $check -]
        lappend rows [list crossbar $check $source $target {} {} {} {} FAIL]
        continue
      }
      lassign $worst slack startpoint endpoint
      set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
      set share {}
      set share_text [format %9s -]
      if {$check eq "setup"} {
        set ends [find_timing_paths -from $startpoint -to $endpoint -path_delay max -group_path_count 1]
        set share [top_share [lindex $ends 0] $source $target]
        if {$share eq ""} {
          stop "the worst crossbar path from $source to $target leaves no pin inside both partitions"
        }
        set share_text [format %9.3f $share]
        if {$share > $top_budget} {
          set verdict FAIL
          lappend lines [format "FAIL top share of %s to %s: %.3f ns, budget %.3f ns" $source $target $share $top_budget]
        }
        set share [format %.4f $share]
      }
      if {$verdict eq "FAIL"} {
        incr failures
      }
      lappend lines [format "%-10s %-10s %-6s %9.3f %s  %s, %s" $source $target $check $slack $share_text \
        $startpoint $endpoint]
      lappend rows [list crossbar $check $source $target [format %.4f $slack] $share $startpoint $endpoint $verdict]
    }
  }
}
lappend lines ""

# Keep the full crossbar paths between ports 1 and 2, both ways
set channel [open $output_dir/flat_${corner}_crossbar.rpt w]
foreach {source target} {u_port1 u_port2 u_port2 u_port1} {
  if {$source ni $partitions || $target ni $partitions} {
    stop "no $source and $target in the top"
  }
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -from [registers_matching $source u_transmit.xbar_tx_*] \
        -to [registers_matching $target u_egress.rx_*] -path_delay $delay -format full_clock_expanded \
        -fields {cap slew} -digits 3
    }
    puts $channel $text
  }
}
close $channel

# Report the worst path inside each partition and the spine, and between every ordered pair
#
# A path inside a partition must time here as in the partition's own timing, which
# the rows with the same owner at both ends allow to compare.
puts "Flat timing: partition pairs"
lappend lines [format "%-10s %-10s %-6s %9s  %s" from to check slack_ns "startpoint and endpoint"]
foreach source $owners {
  foreach target $owners {
    foreach delay {max min} check {setup hold} {
      set worst [worst_path $registers($source) $registers($target) $delay]
      if {$worst eq ""} {
        lappend lines [format "%-10s %-10s %-6s %9s  no path" $source $target $check -]
        lappend rows [list pair $check $source $target {} {} {} {} {}]
        continue
      }
      lassign $worst slack startpoint endpoint
      set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
      lappend lines [format "%-10s %-10s %-6s %9.3f  %s, %s" $source $target $check $slack $startpoint $endpoint]
      lappend rows [list pair $check $source $target [format %.4f $slack] {} $startpoint $endpoint $verdict]
    }
  }
}

# Keep the full worst path inside each partition
set channel [open $output_dir/flat_${corner}_inside.rpt w]
foreach instance $partitions {
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -from $registers($instance) -to $registers($instance) -path_delay $delay \
        -format full_clock_expanded -fields {cap slew} -digits 3
    }
    puts $channel $text
  }
}
close $channel

# Write the text and CSV reports
set text_file $output_dir/flat_$corner.txt
set csv_file $output_dir/flat_$corner.csv
set channel [open $text_file w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $csv_file w]
puts $channel "table,check,from,to,slack_ns,tns_or_top_share_ns,startpoint,endpoint,result"
foreach row $rows {
  puts $channel [join [lmap field $row {
    if {[string match {*,*} $field]} {
      string cat \" $field \"
    } else {
      set field
    }
  }] ,]
}
close $channel
puts [join $lines "\n"]
puts "Flat timing: saved $text_file and $csv_file"
if {$failures > 0} {
  puts "Flat timing: $failures checks failed at the $corner corner"
  exit 1
}
puts "Flat timing: no negative slack at the $corner corner"
