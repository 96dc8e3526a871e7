# Top cleanup and diodes before routing

source [file join [file dirname [info script]] .. load.tcl]
read_stage 6_clock

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set offset [ord::microns_to_dbu $partition_diode_offset]

# Add one diode on a net at a point, for the legalizer to settle
proc add_diode {net x y} {
  global block diode_master diode_count
  set name "partition_antenna_$diode_count"
  incr diode_count
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Remove buffers and tie cells that drive nothing
#
# Repair during placement leaves a chain of buffers behind a tie cell on the
# plan SRAMs' tied BIST inputs, with no load at its end. They would stay
# unrouted, so flat timing would find no parasitics for them. Each pass frees
# the cell before, so the passes go on until none is found.
set removed {}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![matches_any [[$inst getMaster] getName] [concat $buffer_cells $tie_cells]]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    set loaded 0
    foreach net $outputs {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      set found 1
    }
  }
}
puts "Removed [llength $removed] cells without a load: $removed"

# Put a diode beside each partition input and each gate that a partition drives
set diode_count 0
set input_diodes 0
set gate_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partition_masters} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    # Place an input's diode across the nearest partition edge from its pin
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
      add_diode $net {*}[lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [[$load_inst getMaster] getName] ni $partition_masters
            && ![[$load_inst getMaster] isBlock]} {
          add_diode $net {*}[$load_inst getLocation]
          incr gate_diodes
        }
      }
    }
  }
}
puts "Partition antenna diodes: $input_diodes at partition inputs, $gate_diodes at gates that partitions drive"

# Join the diodes to the supplies and legalize them
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_area 6_clock
write_stage 6_clock

# Check the window shared with the partitions on the built tree, with wires estimated from placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/joint_clock_window.tcl
check_joint_clock_window 6_clock slow
