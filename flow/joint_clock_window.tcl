# Clock window shared by the spine and the partitions

# Give the midpoint of the rising clock's early and late arrival at a pin, and its clock
proc rising_arrival {pin scene_option} {
  with_output_to_variable text [list report_arrival {*}$scene_option -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [list [expr {($early + $late) / 2}] $clock]
}

# Check the window and insertion of the clock that the partitions share with the spine
#
# A partition's registers and SRAMs count with the earliest and latest latency that its
# views' sink table gives at the slew of its clock pin here, added to the pin's arrival.
# Arrivals are midway between early and late, as in the clock report, so that the
# derates cancel. A session of one corner has no named scenes. The flow stops on a miss,
# or on a table that is missing or cannot be read.
proc check_joint_clock_window {stage corners} {
  global report_dir partition_masters joint_clock_window clock_insertion_limit

  # Read each partition's sink latency table
  set columns corner,clock_pin,clock_slew_ns,sinks,earliest_ns,latest_ns,earliest_pin,latest_pin
  set tables [dict create]
  set clock_pins [dict create]
  foreach master $partition_masters {
    set path $::env(PARTITION_VIEWS)/${master}_sink_latency.csv
    if {![file readable $path]} {
      puts "Error: no sink latency table of $master at $path"
      exit 1
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines 0] ne $columns} {
      puts "Error: $path does not start with the columns $columns"
      exit 1
    }
    foreach line [lrange $lines 1 end] {
      lassign [split $line ,] corner pin slew sinks earliest latest
      if {![string is double -strict $slew] || ![string is double -strict $earliest]
          || ![string is double -strict $latest] || ![string is integer -strict $sinks] || $sinks == 0} {
        puts "Error: $path has a row that cannot be read: $line"
        exit 1
      }
      dict set clock_pins $master $pin
      dict lappend tables "$master $corner" [list $slew $earliest $latest]
    }
  }

  set partitions {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] in $partition_masters} {
      lappend partitions $instance
    }
  }
  if {[llength $partitions] == 0} {
    puts "Error: no instance of $partition_masters at $stage"
    exit 1
  }

  set channel [open $report_dir/${stage}_joint_clock_window.rpt w]
  set failed 0
  foreach corner $corners {
    set scene_option [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    set ends {}

    # Add each partition's latency table at its pin's slew to the pin's arrival
    foreach instance $partitions {
      set master [get_property $instance ref_name]
      set name [get_full_name $instance]
      if {![dict exists $tables "$master $corner"]} {
        puts "Error: the sink latency table of $master has no rows at $corner"
        exit 1
      }
      set pin [get_pins $name/[dict get $clock_pins $master]]
      set found [rising_arrival $pin $scene_option]
      if {$found eq ""} {
        puts "Error: no clock arrives at $name/[dict get $clock_pins $master] at $corner"
        exit 1
      }
      lassign $found arrival clock
      with_output_to_variable text [list report_slews {*}[expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}] \
        -digits 4 $pin]
      if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> fastest slowest]} {
        puts "Error: no rising slew at [get_full_name $pin] at $corner: $text"
        exit 1
      }
      set slew [expr {($fastest + $slowest) / 2}]
      set rows [lsort -real -index 0 [dict get $tables "$master $corner"]]
      set latency {}
      foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
        lassign $low low_slew low_earliest low_latest
        lassign $high high_slew high_earliest high_latest
        if {$slew >= $low_slew && $slew <= $high_slew} {
          set part [expr {($slew - $low_slew) / ($high_slew - $low_slew)}]
          set latency [list [expr {$low_earliest + $part * ($high_earliest - $low_earliest)}] \
            [expr {$low_latest + $part * ($high_latest - $low_latest)}]]
          break
        }
      }
      if {$latency eq ""} {
        puts [format "Error: the sink latency table of %s does not reach the clock slew of %.3f ns at %s" \
          $master $slew [get_full_name $pin]]
        exit 1
      }
      lappend ends [list [expr {$arrival + [lindex $latency 0]}] "$name earliest"]
      lappend ends [list [expr {$arrival + [lindex $latency 1]}] "$name latest"]
      set line [format "%s at %s: pin %.3f ns, slew %.3f ns, latency %.3f to %.3f ns, registers %.3f to %.3f ns" \
        $name $corner $arrival $slew {*}$latency [expr {$arrival + [lindex $latency 0]}] \
        [expr {$arrival + [lindex $latency 1]}]]
      puts $line
      puts $channel $line
    }

    # Take the spine's own registers and SRAMs on the same clock
    set spine {}
    foreach pin [all_registers -clock_pins] {
      set instance [get_cells -of_objects $pin]
      if {[get_property $instance ref_name] in $partition_masters} {
        continue
      }
      set found [rising_arrival $pin $scene_option]
      if {$found ne "" && [lindex $found 1] eq $clock} {
        lappend spine [list [lindex $found 0] [get_full_name $pin]]
      }
    }
    if {[llength $spine] == 0} {
      puts "Error: no register of the spine is clocked by $clock at $corner"
      exit 1
    }
    set spine [lsort -real -index 0 $spine]
    lappend ends [lindex $spine 0] [lindex $spine end]
    set line [format "spine at %s: %d sinks, %.3f ns at %s to %.3f ns at %s" $corner [llength $spine] \
      {*}[lindex $spine 0] {*}[lindex $spine end]]
    puts $line
    puts $channel $line

    # Judge both ends
    set ends [lsort -real -index 0 $ends]
    set window [expr {[lindex $ends end 0] - [lindex $ends 0 0]}]
    set insertion [lindex $ends end 0]
    foreach {what value limit} [list window $window $joint_clock_window insertion $insertion $clock_insertion_limit] {
      set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
      set ends_text [expr {$what eq "window" ? "from [lindex $ends 0 1] to [lindex $ends end 1]" : "at [lindex $ends end 1]"}]
      set line [format "%s the clock %s of %s over the spine and partitions at %s is %.3f ns, limit %.3f ns, %s" \
        $verdict $what $clock $corner $value $limit $ends_text]
      puts $line
      puts $channel $line
      if {$verdict eq "FAIL"} {
        puts [format "Error: the clock %s of %s over the spine and partitions at %s is %.3f ns, more than %.3f ns" \
          $what $clock $corner $value $limit]
        set failed 1
      }
    }
  }
  close $channel
  if {$failed} {
    exit 1
  }
}
