# ECO netlist edits on the routed release

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/eco_settings.tcl
set base_dir $::env(BASE_DIR)
set change_file $::env(CHANGES)

# Open the routed release with both corners
read_libraries {slow fast}
read_db $base_dir/final.odb
set block [ord::get_db_block]

# Collect the change list
#
# The list is Tcl: change names a change and the RTL that it implements,
# expect_driver holds a source net to the release's netlist, spare gives a spare
# cell its nets, and connect moves one pin to a net. pin_net gives the net on a pin
# of the release, such as a spare flop's Q, whose name follows its scan chain.
set changes {}
set edits {}
set endpoints {}
proc change {name rtl} {
  set ::current_change $name
  lappend ::changes $name $rtl
}
proc expect_driver {net inst pin} {
  lappend ::edits [list expect $::current_change $net $inst $pin]
}
proc spare {inst master pins} {
  lappend ::edits [list spare $::current_change $inst $master $pins]
}
proc connect {inst pin net} {
  lappend ::edits [list connect $::current_change $inst $pin $net]
  lappend ::endpoints $inst/$pin
}
proc pin_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    puts "Error: the change list reads pin $inst_name/$pin_name, which the layout lacks"
    exit 1
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    puts "Error: the change list reads pin $inst_name/$pin_name, which is on no net"
    exit 1
  }
  return [$net getName]
}
source $change_file
puts "ECO: [expr {[llength $changes] / 2}] changes in $change_file"
foreach {name rtl} $changes {
  puts "ECO: change $name implements $rtl"
}

# Check that the release's netlist is the one that the list was written for
#
# The database escapes the brackets of a register's name, which the list need not do.
foreach edit $edits {
  if {[lindex $edit 0] ne "expect"} {
    continue
  }
  lassign $edit kind name net_name inst_name pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "Error: change $name expects net $net_name, which the layout lacks"
    exit 1
  }
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  set drivers [string map {\\ {}} [join $drivers]]
  if {$drivers ne "$inst_name/$pin_name"} {
    puts "Error: change $name expects $net_name driven by $inst_name/$pin_name, not by $drivers"
    exit 1
  }
}

# Check that every spare of the list is still free
#
# A gate is free while every input is on a tie net of its cluster and its output is
# open. A flop is free while its D input is on a tie net, since its clock, reset and
# scan enable are live and its Q feeds the next scan input. The list gives a flop a
# new net at D alone, so the flop stays in its chain, and a change that reads its Q
# adds loads to the chain net, named by pin_net.
proc on_tie_net {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}]
}
set flop_masters [dict values $scan_flops]
foreach edit $edits {
  if {[lindex $edit 0] ne "spare"} {
    continue
  }
  lassign $edit kind name inst_name master_name pins
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
    puts "Error: change $name names $inst_name, which is no spare cell"
    exit 1
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    puts "Error: change $name takes $inst_name as $master_name, but it is [[$inst getMaster] getName]"
    exit 1
  }
  if {$master_name in $flop_masters} {
    set data [$inst findITerm D]
    if {![on_tie_net $data]} {
      set net [$data getNet]
      puts "Error: $inst_name is not free, its D input is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a tie net"
      exit 1
    }
    foreach {pin_name net_name} $pins {
      if {$pin_name ne "D"} {
        puts "Error: change $name gives $inst_name/$pin_name a net, but a spare flop takes a new net at D alone"
        exit 1
      }
    }
    lappend endpoints $inst_name/D
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] && ![on_tie_net $iterm]} {
      puts "Error: $inst_name is not free, its input [[$iterm getMTerm] getName] is not tied low"
      exit 1
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts "Error: $inst_name is not free, its output drives [[$iterm getNet] getName]"
      exit 1
    }
  }
}

# Time the endpoints on the release's extracted wires
#
# A spare flop's tied D has no path yet, and its slack reads as none.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format "%.3f ns" $value]
}
proc report_endpoints {stage} {
  set channel [open $::report_dir/eco_endpoints_$stage.rpt w]
  foreach pin $::endpoints {
    set setup [slack_text [get_property [get_pins $pin] slack_max]]
    set hold [slack_text [get_property [get_pins $pin] slack_min]]
    set line "Endpoint $pin at $stage: setup slack $setup, hold slack $hold"
    puts $line
    puts $channel $line
  }
  foreach pin $::endpoints {
    with_output_to_variable text {report_checks -path_delay max -to $pin -fields {cap slew} -digits 3}
    puts $channel $text
    with_output_to_variable text {report_checks -path_delay min -to $pin -fields {cap slew} -digits 3}
    puts $channel $text
  }
  close $channel
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $base_dir/final.spef
report_endpoints before
set channel [open $layout_dir/changed_endpoints.txt w]
puts $channel [join $endpoints "\n"]
close $channel

# Note each net's pins, to find the nets that the edits change
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Find a net, or create one of the names that the list brings
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match $::eco_net_prefix* $name]} {
    puts "Error: net $name is not in the layout, and a new net must begin with $::eco_net_prefix"
    exit 1
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Give each spare its nets
#
# The spares and the tie nets that their pins leave are freed from dont_touch, which
# holds them against repair.
set used_spares {}
foreach edit $edits {
  if {[lindex $edit 0] ne "spare"} {
    continue
  }
  lassign $edit kind name inst_name master_name pins
  set inst [$block findInst $inst_name]
  $inst setDoNotTouch 0
  foreach {pin_name net_name} $pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      puts "Error: $master_name has no pin $pin_name"
      exit 1
    }
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect [eco_net $net_name]
  }
  lappend used_spares $inst_name
  puts "ECO: $name uses $inst_name ($master_name) with $pins"
}

# Move the endpoints to their new nets
foreach edit $edits {
  if {[lindex $edit 0] ne "connect"} {
    continue
  }
  lassign $edit kind name inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "Error: change $name names $inst_name, which the layout lacks"
    exit 1
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  puts "ECO: $name moves $inst_name/$pin_name from [$old getName] to $net_name"
}

# Take the wires off every net that lost a pin
#
# A net that only gains pins keeps its wire for the router, which may still route the
# whole net again on the ECO's layers and drop its wires on the others.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  if {$before eq $pins} {
    continue
  }
  lappend changed $name
  set lost [lmap pin $before {expr {$pin in $pins ? [continue] : $pin}}]
  if {[llength $lost] > 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "ECO: net $name to route anew, pins $pins"
  } elseif {[llength $before] == 0} {
    puts "ECO: net $name is new, pins $pins"
  } else {
    puts "ECO: net $name to extend, pins $pins"
  }
}
set channel [open $layout_dir/changed_nets.txt w]
puts $channel [join [lsort $changed] "\n"]
close $channel
set channel [open $layout_dir/used_spares.txt w]
puts $channel [join $used_spares "\n"]
close $channel
puts "ECO: [llength $used_spares] spare cells used, [llength $changed] nets to route"

write_db $layout_dir/1_edit.odb
write_def $layout_dir/1_edit.def
puts "Saved $layout_dir/1_edit.odb"
