# Timing script helpers

# Stop the script with a message
proc stop {message} {
  puts "Error: $message"
  exit 1
}

# Read the clock arrivals at a pin, midway between early and late
#
# Returns a dict of clock name to the arrival of the clock's rising edge, from
# whichever transition it makes at the pin. The midpoint takes the early and
# late derates out. A line of another form stops the script, so that a changed
# report can never be read as a pin without a clock. The timer's own messages
# pass through.
proc pin_clock_arrivals {pin {corner ""}} {
  set scene_option {}
  if {$corner ne ""} {
    set scene_option [list -scene $corner]
  }
  with_output_to_variable text [list report_arrival {*}$scene_option -digits 4 $pin]
  set arrivals [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[(INFO|WARNING) } $line]} {
      puts $line
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
        rise_early rise_late fall_early fall_late]} {
      stop "unexpected arrival line at [get_full_name $pin]: $line"
    }
    if {$edge ne "^"} {
      continue
    }
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      dict set arrivals $clock [expr {($rise_early + $rise_late) / 2.0}]
    } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      dict set arrivals $clock [expr {($fall_early + $fall_late) / 2.0}]
    }
  }
  return $arrivals
}

# List the clock sinks as pairs of pin and kind
#
# Kinds are register, sram and partition. Clock gates are no sinks, and the
# timer leaves them out of its registers.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set instance [get_property $pin instance]
    set master [get_property [get_property $instance liberty_cell] name]
    if {[get_property $instance is_memory]} {
      lappend sinks [list $pin sram]
    } elseif {$master in $::partition_masters} {
      lappend sinks [list $pin partition]
    } else {
      lappend sinks [list $pin register]
    }
  }
  return $sinks
}

# Check the export that export_level.tcl wrote for a level
proc read_export {export_dir level} {
  set manifest $export_dir/$level.tcl
  if {![file exists $manifest]} {
    stop "no export of $level in $export_dir"
  }
  source $manifest
  foreach key {stage netlist parasitics wires tree} {
    if {![info exists ::exported($level,$key)]} {
      stop "$manifest has no $key"
    }
  }
  foreach file [list $::exported($level,netlist) {*}[dict values $::exported($level,parasitics)]] {
    if {![file exists $file]} {
      stop "$file of the $level export is missing"
    }
  }
}

# Read one level's parasitics, by corner where the export has a file for each
proc read_level_parasitics {level corners args} {
  set files $::exported($level,parasitics)
  if {[llength $corners] == 1 || [llength [lsort -unique [dict values $files]]] == 1} {
    read_spef {*}$args [dict get $files [lindex $corners 0]]
    return
  }
  foreach corner $corners {
    read_spef -corner $corner {*}$args [dict get $files $corner]
  }
}

# Link the top flat with its partitions, with the parasitics of both levels
#
# The partitions' timing views are not read. Each partition is its own
# netlist, and its SPEF is read once for every instance by -path. Returns the
# partition instances.
proc read_flat_design {export_dir corners} {
  global macro_masters partition_masters level

  # Add the partitions' SRAM masters to the top's, and take their clock port
  set reader [interp create]
  $reader eval [list source $::flow_dir/[lindex $partition_masters 0]/settings.tcl]
  if {[info exists ::env(PRODUCT)] && $::env(PRODUCT) ne ""} {
    $reader eval [list source $::flow_dir/[lindex $partition_masters 0]/settings_$::env(PRODUCT).tcl]
  }
  set macro_masters [lsort -unique [concat $macro_masters [$reader eval {set macro_masters}]]]
  set ::partition_clock_port [$reader eval {set clock_port}]
  interp delete $reader

  # Read both levels' netlists
  set levels [concat $partition_masters $level]
  foreach name $levels {
    read_export $export_dir $name
    puts "Flat: $name from stage $::exported($name,stage), wires $::exported($name,wires)"
  }
  read_libraries $corners
  foreach name $levels {
    read_verilog $::exported($name,netlist)
  }
  link_design $level

  # Find the partition instances
  set partitions {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] in $partition_masters} {
      lappend partitions [get_full_name $instance]
    }
  }
  if {[llength $partitions] == 0} {
    stop "no instance of $partition_masters in $level"
  }
  puts "Flat: partitions [join $partitions {, }]"

  # Read the parasitics of every partition instance and of the top
  foreach instance $partitions {
    read_level_parasitics [get_property [get_cells $instance] ref_name] $corners -path $instance
  }
  read_level_parasitics $level $corners
  return $partitions
}

# Read the functional constraints and stop on any name that matches nothing
#
# The flow's own reader also sets the layers' wire values, which a session
# linked from Liberty alone has no layers for.
proc read_flat_constraints {sdc_file} {
  with_output_to_variable sdc_messages { read_sdc $sdc_file }
  puts -nonewline $sdc_messages
  set misses [regexp -all -line {not found|matches nothing|no objects} $sdc_messages]
  if {$misses > 0} {
    stop "$misses names in $sdc_file match nothing"
  }
}

# List the driver pins without parasitics, open outputs aside
#
# A spare cell's output has no net and so nothing to annotate, but the timer
# still lists it. Every other name must belong to a driver on a net.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set names {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    lappend names $name
  }
  return $names
}

# Count the drivers without parasitics, by level
#
# A level with extracted wires must have every net annotated, or its SPEF does
# not belong to its netlist. An estimate leaves out some nets, which are then
# timed with their pin loads alone, and these are only counted. The names go
# to a file.
proc check_annotation {partitions list_file} {
  set names [unannotated_drivers]
  set channel [open $list_file w]
  puts $channel [join $names "\n"]
  close $channel
  set counts [dict create]
  foreach name $names {
    set owner $::level
    foreach instance $partitions {
      if {[string match "$instance/*" $name]} {
        set owner $instance
        break
      }
    }
    dict incr counts $owner
  }
  foreach instance [concat $partitions $::level] {
    set master $::level
    if {$instance ne $::level} {
      set master [get_property [get_cells $instance] ref_name]
    }
    set missing [expr {[dict exists $counts $instance] ? [dict get $counts $instance] : 0}]
    if {$missing > 0 && $::exported($master,wires) eq "extracted"} {
      stop "$missing drivers in $instance have no parasitics in its extracted SPEF, see $list_file"
    }
    if {$missing > 0} {
      puts "Flat: $missing drivers in $instance have no estimated parasitics and see pin loads alone, see $list_file"
    }
  }
}
