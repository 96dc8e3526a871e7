# Spare cell stage

source [file join [file dirname [info script]] load.tcl]
read_stage 4_global

set block [ord::get_db_block]
set db [ord::get_db]
set radius [ord::microns_to_dbu $spare_radius]
set tile [ord::microns_to_dbu $spare_candidate_tile]

# Collect register locations, partitions and SRAMs aside
set registers {}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Spare cells: [llength $registers] registers to cover within $spare_radius um"

# Gather registers into tiles, whose centroids are the candidate cluster sites
set tiles [dict create]
foreach point $registers {
  lassign $point x y
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  dict lappend tiles $key $point
}
set candidates {}
set weights {}
dict for {key points} $tiles {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  lappend candidates [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend weights [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Pick the site that covers most uncovered registers until every register is covered
#
# Tiles stand in for their registers while choosing, and the exact distances are
# checked afterwards, which adds a site at any register still left out.
proc covers {site point} {
  set dx [expr {[lindex $site 0] - [lindex $point 0]}]
  set dy [expr {[lindex $site 1] - [lindex $point 1]}]
  return [expr {$dx * $dx + $dy * $dy <= $::radius * $::radius}]
}
set sites {}
set open $weights
while {[llength $open] > 0} {
  set best ""
  set best_count -1
  foreach candidate $candidates {
    set count 0
    foreach group $open {
      if {[covers $candidate $group]} {
        incr count [lindex $group 2]
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend sites $best
  set open [lmap group $open {expr {[covers $best $group] ? [continue] : $group}}]
}
set open {}
foreach point $registers {
  set covered 0
  foreach site $sites {
    if {[covers $site $point]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend sites $point
  }
}

# Move a site off macros and their halos to the nearest register
proc clear_of_macros {site} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $::spare_macro_clearance]
    lassign $site x y
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set nearest ""
      set nearest_distance ""
      foreach point $::registers {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $point
          set nearest_distance $distance
        }
      }
      return $nearest
    }
  }
  return $site
}

# Place one cluster a site, its cells side by side in one row, inputs tied low
#
# Each tie cell takes at most the kit's fanout limit of inputs. Outputs stay open,
# and every spare is kept from repair.
set row_height_dbu [ord::microns_to_dbu $row_height]
set cluster 0
set spare_cells 0
set spare_area 0.0
foreach site $sites {
  lassign [clear_of_macros $site] x y
  set names {}
  foreach {master_name count} $spare_cluster {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend names $master_name
    }
  }
  set tied_inputs {}
  set cursor $x
  set index 0
  foreach master_name $names {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    incr index
    incr spare_cells
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend tied_inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster $spare_tie_cell]
  set tie_index 0
  for {set first 0} {$first < [llength $tied_inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$tie_index]
    $tie setLocation $cursor [expr {$y + $row_height_dbu}]
    $tie setPlacementStatus PLACED
    incr cursor [$tie_master getWidth]
    incr spare_cells
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]
    set net [odb::dbNet_create $block spare_${cluster}_low_$tie_index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $tied_inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_index
  }
  incr cluster
}
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# Report the share of the function's cell area
set function_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set function_area [expr {$function_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Spare cells: %d clusters, %d cells, %.0f um2, %.2f%% of the %.0f um2 of the function's cells" \
  $cluster $spare_cells $spare_area [expr {100.0 * $spare_area / $function_area}] $function_area]

# Check that every register has a cluster within the radius
set sites_placed {}
for {set index 0} {$index < $cluster} {incr index} {
  set box [[$block findInst spare_${index}_0] getBBox]
  lappend sites_placed [list [$box xMin] [$box yMin]]
}
set far 0
foreach point $registers {
  set covered 0
  foreach site $sites_placed {
    if {[covers $site $point]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr far
  }
}
if {$far > 0} {
  puts "Error: $far registers have no spare cluster within $spare_radius um"
  exit 1
}

report_stage_area 4_spares
write_stage 4_spares
