# Scan chain stitch by location

set block [ord::get_db_block]

# Follow a clock net back through buffers and clock gates to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[matches_any $master $::clock_gate_cells]} {
      set input CLK
    } elseif {[matches_any $master [concat $::buffer_cells $::inverter_cells]]} {
      set input A
    } else {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Remove a tie cell that drives nothing else
proc remove_idle_tie {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[matches_any [[$tie getMaster] getName] $::tie_cells]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Order objects at {x y object} along a serpentine of horizontal bands
proc serpentine {items band upward} {
  set keyed {}
  foreach item $items {
    lassign $item x y object
    set row [expr {int($y / $band)}]
    if {!$upward} { set row [expr {-$row}] }
    set along [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $along $object]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Pair each instance with its place across and along the edge that holds the scan pins
proc located_insts {insts} {
  set items {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$::scan_pin_edge eq "left"} {
      lappend items [list $y $x $inst]
    } else {
      lappend items [list $x $y $inst]
    }
  }
  return $items
}

# Undo an earlier stitch, whose chains this one replaces
#
# The placer settles the chains' nets before the spare clusters are fixed, and the
# chains are then stitched again to take the spare flops. The enable tree is taken
# down too, so that it is built again over every scan enable pin.
set scan_enable [$block findNet scan_en]
set freed 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm $scan_data_pin]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    $pin disconnect
    incr freed
  }
}
if {$freed > 0} {
  set enable_buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^scan_enable_[0-9]+_[0-9]+$} [$inst getName]]} {
      lappend enable_buffers $inst
    }
  }
  foreach buffer $enable_buffers {
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $enable_buffers [$iterm getInst]] < 0} {
        $iterm disconnect
        $iterm connect $scan_enable
      }
    }
  }
  foreach buffer $enable_buffers {
    set branch [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
  puts "Scan chains: undoing the earlier stitch of $freed flops and its enable tree of [llength $enable_buffers] buffers"
}

# Sort the scan flops into clock domains
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact [dict values $scan_flops] $master] < 0} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    puts "Error: no clock port found for [$inst getName]"
    exit 1
  }
  dict lappend domains $domain $inst
}
foreach domain [dict keys $domains] {
  if {![dict exists $scan_chains $domain]} {
    puts "Error: [llength [dict get $domains $domain]] scan flops on $domain, which has no chain"
    exit 1
  }
}

# Cut each domain into chains of equal length along the scan pin edge, each going out from
# that edge over one half of its slab and back over the other
set band [ord::microns_to_dbu [expr {4 * $row_height}]]
set chain_index $scan_port_offset
foreach {domain count} $scan_chains {
  set flops {}
  foreach item [lsort -integer -index 0 [located_insts [dict get $domains $domain]]] {
    lappend flops [lindex $item 2]
  }
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$total * $k / $count}]
    set last [expr {$total * ($k + 1) / $count - 1}]
    set slab [lrange $flops $first $last]
    set half [expr {[llength $slab] / 2}]
    set chain [concat [serpentine [located_insts [lrange $slab 0 [expr {$half - 1}]]] $band 1] \
                      [serpentine [located_insts [lrange $slab $half end]] $band 0]]

    # Keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match $synchronizer_first_stage [[lindex $chain $end] getName]]} {
      incr end -1
    }
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [lindex $chain $end]]

    # Join the chain from its input port to its output port
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      puts "Error: no scan ports for chain $chain_index"
      exit 1
    }
    set previous [$scan_in getNet]
    foreach flop $chain {
      [$flop findITerm $scan_data_pin] connect $previous
      set output [$flop findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain${chain_index}_[$flop getName]"]
      }
      set previous [$output getNet]
    }

    # Drive the output port from the last flop, in place of the tie or of an earlier last flop
    set port_net [$scan_out getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [matches_any [[[$driver getInst] getMaster] getName] $buffer_cells]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input connect $previous
      remove_idle_tie $tie_net

      # Move the port buffer beside the new last flop, since no placement follows a second stitch
      if {$freed > 0} {
        [$driver getInst] setLocation {*}[[lindex $chain end] getLocation]
      }
    } else {
      if {$driver ne "NULL"} {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[matches_any $master $tie_cells]} {
          $driver disconnect
          odb::dbInst_destroy $source
        } elseif {[lsearch -exact [dict values $scan_flops] $master] < 0} {
          puts "Error: [$scan_out getName] is driven by $master"
          exit 1
        }
      }
      $scan_out disconnect
      $scan_out connect $previous
      if {[llength [$port_net getITerms]] == 0} {
        odb::dbNet_destroy $port_net
      }
    }
    puts [format "Chain %d on %s: %d flops, %s to %s" $chain_index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
  }
}

# Check that no scan input is left open
foreach inst [$block getInsts] {
  set pin [$inst findITerm $scan_data_pin]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    puts "Error: scan input of [$inst getName] is open"
    exit 1
  }
}

# Buffer the scan enable into a tree of at most eight loads a net
#
# Repair leaves this net alone because the functional constraints hold it at
# zero, so the tree is built here from the load positions.
set enable_master [[ord::get_db] findMaster $buffer_cell]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
}
set level_index 0
while {[llength $loads] > 8} {
  set ordered [serpentine $loads $band 1]
  set inputs {}
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set name "scan_enable_${level_index}_[expr {$first / 8}]"
    set buffer [odb::dbInst_create $block $enable_master $name]
    set branch [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $scan_enable
    lappend inputs [list $x $y [$buffer findITerm A]]
  }
  set loads $inputs
  incr level_index
}
global_connect
puts "Scan enable tree: $level_index levels, [llength $loads] loads on scan_en"
