# ECO netlist edits on the routed release

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/eco_settings.tcl
set base_dir $::env(BASE_DIR)
set change_file $::env(CHANGES)

# Collect the change list
#
# The list is Tcl: change names a change and the RTL that it implements,
# expect_driver holds a source net to the release's netlist, spare gives a spare
# cell its nets, and connect moves one pin to a net.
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
source $change_file
puts "ECO: [expr {[llength $changes] / 2}] changes in $change_file"
foreach {name rtl} $changes {
  puts "ECO: change $name implements $rtl"
}

# Open the routed release with both corners
read_libraries {slow fast}
read_db $base_dir/final.odb
set block [ord::get_db_block]

# Time the endpoints on the release's extracted wires
proc report_endpoints {stage} {
  set channel [open $::report_dir/eco_endpoints_$stage.rpt w]
  foreach pin $::endpoints {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    set line [format "Endpoint %s at %s: setup slack %.3f ns, hold slack %.3f ns" $pin $stage $setup $hold]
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

# Check that the release's netlist is the one that the list was written for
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
  if {$drivers ne [list $inst_name/$pin_name]} {
    puts "Error: change $name expects $net_name driven by $inst_name/$pin_name, not by $drivers"
    exit 1
  }
}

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
# A spare must still be free: every input on a tie net of its cluster and its
# output open.
set used_spares {}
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
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      puts "Error: $inst_name is not free, its input [[$iterm getMTerm] getName] is not tied low"
      exit 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      puts "Error: $inst_name is not free, its output drives [$net getName]"
      exit 1
    }
  }

  # Free the spare and its tie nets from dont_touch, which holds them against repair
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  foreach {pin_name net_name} $pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      puts "Error: $master_name has no pin $pin_name"
      exit 1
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
# A net that only gains pins keeps its wire, and the router adds the branches.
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
