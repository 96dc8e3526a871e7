# Clock insertion and arrival windows

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set scope $::env(CLOCK_SCOPE)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set corners {slow fast}

# Take the limits, or tighter ones from the command line
#
# Insertion and skew are the specification's clock targets. The two windows
# are the budget that splits the skew between the partitions and the top.
#
# A 512x64 SRAM is clocked no later than the registers that capture its read, so
# that its read keeps the whole period: sram_lag bounds its arrival after theirs.
# A 256x16 read leaves about 1 ns, so such an SRAM is judged by the setup slack of
# its read instead, which small_sram_read_slack bounds from below.
#
# A level's views stand in for release 2.0's in the chip, whose tree was balanced
# to them, so the mean arrival at the level's registers, and at its port
# registers, may move by mean_shift at most from the level's clock_mean_reference.
set limits [dict create insertion 5.1 partition_window 0.3 joint_window 0.55 domain_skew 0.7 sram_lag 0.0 \
  small_sram_read_slack 0.3 mean_shift 0.05]
if {[info exists ::env(CLOCK_LIMITS)]} {
  dict for {name value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      stop "unknown clock limit '$name $value'"
    }
    dict set limits $name $value
  }
}

# Load the design with its tree built
set ::clock_tree_built 1
set partitions {}
set is_partition [expr {[llength $partition_masters] == 0}]
if {$scope eq "flat"} {
  set export_dir $::env(EXPORT_DIR)
  read_export $export_dir $level
  if {!$::exported($level,tree)} {
    stop "the top has no clock tree yet (its latest stage is $::exported($level,stage)),\
      so there is no flat clock report"
  }
  set partitions [read_flat_design $export_dir $corners]
  check_annotation $partitions $output_dir/clock_flat_unannotated.txt
  read_flat_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  set name flat
  set source "$level at $::exported($level,stage) ($::exported($level,wires)), $partition_masters at\
    $::exported([lindex $partition_masters 0],stage) ($::exported([lindex $partition_masters 0],wires))"
} else {

  # Take the given stage, or the latest one after the tree
  set stage ""
  if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
    set stage $::env(STAGE)
  } else {
    foreach candidate {final 9_eco 8_detail_route 7_route 6_clock} {
      if {[file exists $layout_dir/$candidate.odb]} {
        set stage $candidate
        break
      }
    }
  }
  if {$stage eq "" || ![file exists $layout_dir/$stage.odb]} {
    stop "no database of $level after the clock tree in $layout_dir"
  }
  set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$layout_dir/$stage.odb"}]
  puts "Clock report: reading $database"
  read_libraries $corners
  read_db $database
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]

  # Read the stage's extracted wires, or estimate them
  if {[file exists $layout_dir/$stage.spef]} {
    read_spef $layout_dir/$stage.spef
    set wires extracted
    set missing [unannotated_drivers]
    if {[llength $missing] > 0} {
      stop "$layout_dir/$stage.spef does not cover the database: [llength $missing] drivers without parasitics, such as [lindex $missing 0]"
    }
  } elseif {[file exists $layout_dir/$stage.guide]} {
    read_guides $layout_dir/$stage.guide
    estimate_parasitics -global_routing
    set wires "estimated from global routes"
  } else {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
  set name $level
  set source "$database ($wires)"
}
puts "Clock report: $source"

# Group each sink by partition
set home [expr {$is_partition ? $level : "spine"}]
proc sink_group {pin} {
  set pin_name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string match "$instance/*" $pin_name]} {
      return $instance
    }
  }
  return $::home
}

# Collect every sink's arrival of each clock at both corners
set sinks [clock_sinks]
if {[llength $sinks] == 0} {
  stop "no register or SRAM clock pins in $name"
}
puts "Clock report: [llength $sinks] sink pins"
set unclocked {}
foreach corner $corners {
  foreach sink $sinks {
    lassign $sink pin kind
    set found [pin_clock_arrivals $pin $corner]
    if {[dict size $found] == 0 && $corner eq [lindex $corners 0]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock arrival} $found {
      lappend collected([list $clock $corner]) [list [sink_group $pin] $kind [get_full_name $pin] $arrival]
    }
  }
}
set arrivals [dict create]
foreach clock [lsort -unique [lmap key [array names collected] {lindex $key 0}]] {
  foreach corner $corners {
    if {[info exists collected([list $clock $corner])]} {
      dict set arrivals $clock $corner $collected([list $clock $corner])
    }
  }
}
if {[dict size $arrivals] == 0} {
  stop "no clock reaches a sink of $name: the clocks are not propagated"
}

# Find the partition clock pins
set clock_pins {}
foreach instance $partitions {
  lappend clock_pins [get_pins $instance/$partition_clock_port]
}

# Start the report
set lines {}
set rows {}
set failures 0
lappend lines "Clock report of $name"
lappend lines "Source: $source"
lappend lines "Arrivals are midway between early and late, so that the derates cancel."
lappend lines ""

# Note each verdict against its limit
proc judge {what value limit detail {bound max}} {
  set within [expr {$bound eq "max" ? $value <= $limit : $value >= $limit}]
  set verdict [expr {$within ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  lappend ::lines [format "%s %s: %.3f ns, %s %.3f ns%s" $verdict $what $value \
    [expr {$bound eq "max" ? "limit" : "at least"}] $limit $detail]
  lappend ::rows [list check {} {} {} $what [format %.4f $value] {} {} [format %.3f $limit] $verdict]
}

# Sum up a list of {group kind pin arrival}
proc spread {entries} {
  set sorted [lsort -real -index 3 $entries]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 3]}]
  }
  return [list [llength $entries] [lindex $first 3] [expr {$total / [llength $entries]}] [lindex $last 3] \
    [lindex $first 2] [lindex $last 2]]
}

# Tabulate insertion by clock, corner and group
lappend lines [format "%-8s %-6s %-12s %6s %8s %8s %8s %8s  %s" clock corner group sinks min_ns mean_ns max_ns \
  window_ns "earliest and latest pin"]
dict for {clock by_corner} $arrivals {
  dict for {corner entries} $by_corner {
    set groups [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    foreach group [concat $groups all] {
      if {$group eq "all" && [llength $groups] == 1} {
        continue
      }
      set members [lsearch -all -inline -index 0 $entries [expr {$group eq "all" ? "*" : $group}]]
      set members [lsearch -all -inline -not -index 1 $members partition]
      if {[llength $members] == 0} {
        continue
      }
      lassign [spread $members] count earliest mean latest earliest_pin latest_pin
      set window [expr {$latest - $earliest}]
      lappend lines [format "%-8s %-6s %-12s %6d %8.3f %8.3f %8.3f %8.3f  %s, %s" $clock $corner $group $count \
        $earliest $mean $latest $window $earliest_pin $latest_pin]
      lappend rows [list insertion $clock $corner $group $count [format %.4f $earliest] [format %.4f $mean] \
        [format %.4f $latest] [format %.4f $window] {}]
      dict set windows $clock $corner $group $window
      dict set latest_arrival $clock $corner $group $latest
    }
  }
}
lappend lines ""

# Tabulate each SRAM clock pin
lappend lines [format "%-8s %-6s %-12s %8s  %s" clock corner group latency SRAM]
dict for {clock by_corner} $arrivals {
  dict for {corner entries} $by_corner {
    foreach entry [lsearch -all -inline -index 1 $entries sram] {
      lassign $entry group kind pin arrival
      lappend lines [format "%-8s %-6s %-12s %8.3f  %s" $clock $corner $group $arrival $pin]
      lappend rows [list sram $clock $corner $group $pin [format %.4f $arrival] {} {} {} {}]
    }
  }
}
lappend lines ""

# Compare each SRAM with the registers that capture its read, at the slow corner
#
# Setup is timed at the slow corner, where the read takes most of the period.
lappend lines [format "%-8s %-6s %8s %8s %8s  %s" clock corner SRAM capture lag SRAM]
dict for {clock by_corner} $arrivals {
  if {![dict exists $by_corner slow]} {
    continue
  }
  foreach entry [lsearch -all -inline -index 1 [dict get $by_corner slow] sram] {
    lassign $entry group kind pin arrival
    set sram [get_property [get_pins $pin] instance]
    set captures {}
    foreach endpoint [get_fanout -from [get_pins [get_full_name $sram]/$sram_data_pins] -endpoints_only] {
      set register [get_property $endpoint instance]
      if {$register ne "" && ![get_property $register is_memory]} {
        foreach clock_pin [get_pins -of_objects $register -filter "is_clock"] {
          set found [pin_clock_arrivals $clock_pin slow]
          if {[dict exists $found $clock]} {
            lappend captures [dict get $found $clock]
          }
        }
      }
    }
    if {[llength $captures] == 0} {
      stop "no register captures the read of [get_full_name $sram]"
    }
    set capture [tcl::mathfunc::min {*}$captures]
    lappend lines [format "%-8s %-6s %8.3f %8.3f %+8.3f  %s" $clock slow $arrival $capture \
      [expr {$arrival - $capture}] $pin]

    # Take a small SRAM's worst read slack, which judges it in place of the lag
    set read_slack ""
    if {[matches_any [get_property $sram ref_name] $small_sram_masters]} {
      set paths [find_timing_paths -from [get_pins $pin] -path_delay max -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        stop "no timed path starts at $pin"
      }
      set read_slack [get_property [lindex $paths 0] slack]
    }
    lappend sram_lags [list $clock [get_full_name $sram] [expr {$arrival - $capture}] $read_slack]
  }
}
lappend lines ""

# Tabulate the partition clock pins, inside the flat top or as views of the top
set pin_entries {}
foreach corner $corners {
  foreach pin $clock_pins {
    dict for {clock arrival} [pin_clock_arrivals $pin $corner] {
      lappend pin_entries [list $clock $corner [get_full_name $pin] $arrival]
    }
  }
  dict for {clock by_corner} $arrivals {
    if {[dict exists $by_corner $corner]} {
      foreach entry [lsearch -all -inline -index 1 [dict get $by_corner $corner] partition] {
        lappend pin_entries [list $clock $corner [lindex $entry 2] [lindex $entry 3]]
      }
    }
  }
}
if {[llength $pin_entries] > 0} {
  lappend lines [format "%-8s %-6s %8s  %s" clock corner arrival "partition clock pin"]
  foreach entry $pin_entries {
    lassign $entry clock corner pin arrival
    lappend lines [format "%-8s %-6s %8.3f  %s" $clock $corner $arrival $pin]
    lappend rows [list partition_pin $clock $corner {} $pin [format %.4f $arrival] {} {} {} {}]
  }
  lappend lines ""
}

# Compare the mean arrivals at the registers and at the port registers with release 2.0's
#
# A port register takes a data input or drives an output, reset and scan enable
# aside. This is judged on a level alone, from its own clock pin.
if {$scope ne "flat" && [info exists clock_mean_reference]} {
  set port_pins {}
  set data_inputs {}
  foreach port [all_inputs] {
    if {![matches_any [get_full_name $port] $mean_excluded_inputs]} {
      lappend data_inputs $port
    }
  }
  foreach endpoint [get_fanout -from $data_inputs -endpoints_only] {
    set register [get_property $endpoint instance]
    if {$register ne "" && ![get_property $register is_memory]} {
      lappend port_pins {*}[get_pins -of_objects $register -filter "is_clock"]
    }
  }
  foreach startpoint [get_fanin -to [all_outputs] -startpoints_only] {
    set register [get_property $startpoint instance]
    if {$register ne "" && ![get_property $register is_memory]} {
      lappend port_pins {*}[get_pins -of_objects $register -filter "is_clock"]
    }
  }
  set port_pins [lsort -unique [lmap pin $port_pins {get_full_name $pin}]]
  if {[llength $port_pins] == 0} {
    stop "no port register found in $name"
  }
  lappend lines [format "%-8s %-6s %-16s %6s %8s %10s %8s" clock corner sinks count mean_ns "2.0 mean_ns" shift_ns]
  set mean_checks {}
  foreach corner $corners {
    set entries [lsearch -all -inline -not -index 1 [dict get $arrivals $clock_port $corner] partition]
    set port_entries [lmap entry $entries {expr {[lindex $entry 2] in $port_pins ? $entry : [continue]}}]
    foreach {sinks group} [list registers $entries "port registers" $port_entries] {
      set mean [lindex [spread $group] 2]
      set reference [dict get $clock_mean_reference $corner [expr {$sinks eq "registers" ? "all" : "ports"}]]
      if {[info exists ::env(CLOCK_REFERENCE_SHIFT)]} {
        set reference [expr {$reference + $::env(CLOCK_REFERENCE_SHIFT)}]
      }
      lappend lines [format "%-8s %-6s %-16s %6d %8.3f %10.3f %+8.3f" $clock_port $corner $sinks [llength $group] \
        $mean $reference [expr {$mean - $reference}]]
      lappend rows [list mean $clock_port $corner $sinks [llength $group] {} [format %.4f $mean] {} \
        [format %.4f $reference] {}]
      lappend mean_checks [list "mean arrival of $clock_port at the $sinks at $corner against release 2.0's" \
        [expr {abs($mean - $reference)}]]
    }
  }
  lappend lines ""
} elseif {$scope ne "flat"} {
  if {[info exists ::env(CLOCK_REFERENCE_SHIFT)]} {
    stop "CLOCK_REFERENCE_SHIFT is given, but the settings of $level hold no mean arrival to shift"
  }
  lappend lines "NOTE the mean arrival is not judged: the settings of $level hold no earlier release's mean"
  lappend lines ""
}

# Judge each clock at each corner
if {[info exists mean_checks]} {
  foreach entry $mean_checks {
    judge [lindex $entry 0] [lindex $entry 1] [dict get $limits mean_shift] " (drop-in)"
  }
}
if {[info exists sram_lags]} {
  foreach entry $sram_lags {
    lassign $entry clock sram lag read_slack
    if {$read_slack eq ""} {
      judge "lag of $clock at SRAM $sram behind its capture registers at slow" $lag [dict get $limits sram_lag] \
        " (budget)"
    } else {
      judge "read slack of $clock at SRAM $sram at slow" $read_slack [dict get $limits small_sram_read_slack] \
        " (budget)" min
    }
  }
}
foreach pin $unclocked {
  incr failures
  lappend lines "FAIL no clock arrives at $pin"
  lappend rows [list check {} {} {} "no clock at $pin" {} {} {} {} FAIL]
}
dict for {clock by_corner} $windows {
  dict for {corner by_group} $by_corner {
    set groups [dict keys $by_group]
    set deepest [tcl::mathfunc::max {*}[dict values [dict get $latest_arrival $clock $corner]]]
    judge "insertion of $clock at $corner" $deepest [dict get $limits insertion] " (specification)"
    foreach group $groups {
      if {$group in $partitions || $is_partition} {
        judge "window of $clock in $group at $corner" [dict get $by_group $group] \
          [dict get $limits partition_window] " (partition budget)"
      }
    }
    if {$is_partition} {
      continue
    }
    set domain [expr {[dict exists $by_group all] ? [dict get $by_group all] : [dict get $by_group $home]}]
    set reaches_partition [expr {[llength $groups] > 1 || [llength [lsearch -all -index 0 $pin_entries $clock]] > 0}]
    if {$reaches_partition && $scope ne "flat"} {
      judge "window of $clock over the spine at $corner" $domain [dict get $limits joint_window] " (budget)"
      lappend lines "NOTE the skew of $clock across the partitions at $corner is judged by the flat report alone"
      continue
    }
    if {$reaches_partition} {
      judge "window of $clock over partitions and spine at $corner" $domain [dict get $limits joint_window] \
        " (budget)"
    }
    judge "skew of $clock over the domain at $corner" $domain [dict get $limits domain_skew] " (specification)"
  }
}

# Write the text and CSV reports
set report_name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "clock_$name"}]
set text_file $output_dir/$report_name.txt
set csv_file $output_dir/$report_name.csv
set channel [open $text_file w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $csv_file w]
puts $channel "table,clock,corner,group,pin_or_sinks,value_or_min_ns,mean_ns,max_ns,window_or_limit_ns,result"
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
puts "Clock report: saved $text_file and $csv_file"
if {$failures > 0} {
  puts "Clock report: $failures targets missed"
  exit 1
}
puts "Clock report: every target met"
