# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set radius [ord::microns_to_dbu [expr {$spare_radius - $spare_place_margin}]]
set tile [ord::microns_to_dbu $spare_candidate_tile]
set row_height_dbu [ord::microns_to_dbu $row_height]

# Split the cluster into gates and scan flops, and count the inputs to tie low
#
# A flop ties only its D input. Its clock, reset and scan enable join the level's nets, and
# the stitch gives it its scan input and output.
set gate_masters {}
set flop_masters {}
set tied_count 0
foreach {master_name count} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts "Error: no master $master_name for the spare clusters"
    exit 1
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    if {$master_name in [dict values $scan_flops]} {
      lappend flop_masters $master
      incr tied_count
    } else {
      lappend gate_masters $master
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          incr tied_count
        }
      }
    }
  }
}
set tie_master [$db findMaster $spare_tie_cell]
set tie_count [expr {($tied_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# Find the switch reset, the root of the reset that most scan flops take
#
# Synthesis names the top's synchronized reset anew in each run, so the net is found
# by its loads. Buffers and inverter pairs lead back to the root.
set roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_flops]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  set inverted 0
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[matches_any $master $inverter_cells]} {
      set inverted [expr {!$inverted}]
    } elseif {![matches_any $master $buffer_cells]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $inverted} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![matches_any [[[$driver getInst] getMaster] getName] $tie_cells]} {
    dict incr roots [$net getName]
  }
}
set reset_net ""
set reset_count 0
dict for {name count} $roots {
  if {$count > $reset_count} {
    set reset_net $name
    set reset_count $count
  }
}
if {$reset_net eq ""} {
  puts "Error: no scan flop has a reset for the spare flops to share"
  exit 1
}
puts "Spare cells: the flops take the reset $reset_net of $reset_count scan flops"

# Collect the register pins where the flops may join the clock, reset and scan enable
#
# Placement may have buffered the nets already, with buffers and inverter pairs. A flop
# takes the branch of the nearest register on the net's tree, at the net's own polarity,
# so that the root keeps its load.
set taps [dict create]
foreach {pin name} [list CLK $spare_clock_net RESET_B $reset_net $scan_enable_pin scan_en] {
  set root [$block findNet $name]
  if {$root eq "NULL"} {
    puts "Error: no net $name for the spare flops' $pin pins"
    exit 1
  }
  set tree [list [list $root 0]]
  set seen [list $root]
  set pins {}
  for {set k 0} {$k < [llength $tree]} {incr k} {
    lassign [lindex $tree $k] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[matches_any $master $buffer_cells]} {
        set output [[$inst findITerm X] getNet]
        set parity $inverted
      } elseif {[matches_any $master $inverter_cells]} {
        set output [[$inst findITerm Y] getNet]
        set parity [expr {!$inverted}]
      } else {
        if {!$inverted && [[$iterm getMTerm] getName] eq $pin && $master in [dict values $scan_flops]} {
          set box [$inst getBBox]
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
        }
        continue
      }
      if {$output ne "NULL" && [lsearch -exact $seen $output] < 0} {
        lappend tree [list $output $parity]
        lappend seen $output
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "Error: no scan flop has its $pin pin on $name"
    exit 1
  }
  dict set taps $pin $pins
}

# Lay the gates and ties in one row and the flops in the row above
set lower_width [expr {$tie_count * [$tie_master getWidth]}]
foreach master $gate_masters {
  incr lower_width [$master getWidth]
}
set upper_width 0
foreach master $flop_masters {
  incr upper_width [$master getWidth]
}
set cluster_width [expr {max($lower_width, $upper_width)}]

# Collect the spans of each pair of adjacent rows that the cluster may take
#
# Macros keep spare_macro_clearance, and placement blockages and fixed cells are left
# free, but for blockages that only bound the density. The clusters are fixed on legal
# sites, so that no later legalization moves them away from the registers that they cover.
set core_x [[$block getCoreArea] xMin]
set site_dbu [ord::microns_to_dbu $site_width]
set clearance [ord::microns_to_dbu $spare_macro_clearance]
set row_spans [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    # A blockage that only bounds the density takes clusters
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set close_obstacles $obstacles
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    lappend close_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend close_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cut a stretch out of a list of spans
proc subtract_span {spans x1 x2} {
  set left {}
  foreach span $spans {
    lassign $span a b
    if {$x2 <= $a || $x1 >= $b} {
      lappend left $span
      continue
    }
    if {$x1 > $a} {
      lappend left [list $a $x1]
    }
    if {$x2 < $b} {
      lappend left [list $x2 $b]
    }
  }
  return $left
}

# Keep the spans of a two-row band that no box blocks
proc band_spans {y boxes spans} {
  set top [expr {$y + 2 * $::row_height_dbu}]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $top && $y2 > $y} {
      set spans [subtract_span $spans $x1 $x2]
    }
  }
  return $spans
}

# Find the spans that two adjacent rows share, clear of a list of obstacles
proc free_bands {obstacles} {
  set bands [dict create]
  dict for {y spans} $::row_spans {
    set upper [expr {$y + $::row_height_dbu}]
    if {![dict exists $::row_spans $upper]} {
      continue
    }
    set shared {}
    foreach span $spans {
      foreach other [dict get $::row_spans $upper] {
        set a [expr {max([lindex $span 0], [lindex $other 0])}]
        set b [expr {min([lindex $span 1], [lindex $other 1])}]
        if {$b > $a} {
          lappend shared [list $a $b]
        }
      }
    }
    set shared [band_spans $y $obstacles $shared]
    if {[llength $shared] > 0} {
      dict set bands $y $shared
    }
  }
  return $bands
}

# Keep the clearance from the macros where a spot covers its registers, and give it up
# only for a register that no spot clear of them covers, such as a capture register at
# the pins of an SRAM that lies between two others
set bands [free_bands $obstacles]
set close_bands [free_bands $close_obstacles]

# Find the free spot whose cluster centre lies nearest a point, clear of the clusters so far
proc free_spot {x y clusters {bands ""}} {
  global row_height_dbu cluster_width site_dbu core_x
  if {$bands eq ""} {
    set bands $::bands
  }
  set best ""
  set best_distance 0
  set keyed {}
  foreach row [lsort -integer [dict keys $bands]] {
    lappend keyed [list [expr {abs($row + $row_height_dbu - $y)}] $row]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item dy row
    if {$best ne "" && $dy >= $best_distance} {
      break
    }
    foreach span [band_spans $row $clusters [dict get $bands $row]] {
      lassign $span a b
      set low [expr {$core_x + int(ceil(double($a - $core_x) / $site_dbu)) * $site_dbu}]
      set high [expr {$core_x + int(floor(double($b - $cluster_width - $core_x) / $site_dbu)) * $site_dbu}]
      if {$high < $low} {
        continue
      }
      set left [expr {$core_x + round(double($x - $cluster_width / 2 - $core_x) / $site_dbu) * $site_dbu}]
      set left [expr {min(max($left, $low), $high)}]
      set dx [expr {$left + $cluster_width / 2 - $x}]
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $left $row]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Give a spot's cluster centre and box
proc spot_centre {spot} {
  lassign $spot x y
  return [list [expr {$x + $::cluster_width / 2}] [expr {$y + $::row_height_dbu}]]
}

proc spot_box {spot} {
  lassign $spot x y
  return [list $x $y [expr {$x + $::cluster_width}] [expr {$y + 2 * $::row_height_dbu}]]
}

# Find the register pin nearest a point
proc nearest_tap {pins x y} {
  set best ""
  set best_distance 0
  foreach tap $pins {
    set distance [expr {hypot([lindex $tap 0] - $x, [lindex $tap 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Tell whether a cluster centre covers a point
proc covers {centre point} {
  set dx [expr {[lindex $centre 0] - [lindex $point 0]}]
  set dy [expr {[lindex $centre 1] - [lindex $point 1]}]
  return [expr {$dx * $dx + $dy * $dy <= $::radius * $::radius}]
}

# Collect register locations, partitions, SRAMs and spares aside
set registers {}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Spare cells: [llength $registers] registers to cover within [expr {$spare_radius - $spare_place_margin}] um"

# Gather registers into tiles, whose centroids give the candidate spots
set tiles [dict create]
foreach point $registers {
  lassign $point x y
  dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $point
}
set candidates {}
set groups {}
dict for {key points} $tiles {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend groups [concat $centroid $count]
  set spot [free_spot {*}$centroid {}]
  if {$spot ne ""} {
    lappend candidates $spot
  }
}

# Pick the spot that covers most uncovered registers until every register is covered
#
# Tiles stand in for their registers while choosing, so the exact distances are checked
# afterwards, which adds a cluster beside any register still left out. Coverage always
# counts from the spot where the cluster is placed.
set spots {}
set boxes {}
set open $groups
while {[llength $open] > 0 && [llength $candidates] > 0} {
  set best_index -1
  set best_count 0
  set index 0
  foreach candidate $candidates {
    set centre [spot_centre $candidate]
    set count 0
    foreach group $open {
      if {[covers $centre $group]} {
        incr count [lindex $group 2]
      }
    }
    if {$count > $best_count} {
      set best_index $index
      set best_count $count
    }
    incr index
  }
  if {$best_index < 0} {
    break
  }
  set spot [free_spot {*}[spot_centre [lindex $candidates $best_index]] $boxes]
  set candidates [lreplace $candidates $best_index $best_index]
  if {$spot eq ""} {
    continue
  }
  lappend spots $spot
  lappend boxes [spot_box $spot]
  set centre [spot_centre $spot]
  set open [lmap group $open {expr {[covers $centre $group] ? [continue] : $group}}]
}
foreach point $registers {
  set covered 0
  foreach spot $spots {
    if {[covers [spot_centre $spot] $point]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    set spot [free_spot {*}$point $boxes]
    if {$spot eq "" || ![covers [spot_centre $spot] $point]} {
      set spot [free_spot {*}$point $boxes $close_bands]
    }
    if {$spot eq ""} {
      puts "Error: no free spot for a spare cluster near [join $point { }]"
      exit 1
    }
    lappend spots $spot
    lappend boxes [spot_box $spot]
  }
}

# Place each cluster on its spot, fixed, with the gates' inputs and the flops' D tied low
#
# Each tie cell takes at most the kit's fanout limit of inputs. The gates' outputs stay
# open, and the gates, ties and tie nets are kept from repair. The flops are not: the
# tree builder could not connect a dont-touch flop to its leaves.
set cluster 0
set gate_count 0
set flop_count 0
set spare_area 0.0
set kept {}
set tie_nets {}
foreach spot $spots {
  lassign $spot x y
  set upper_y [expr {$y + $row_height_dbu}]
  set tied_inputs {}
  set cursor $x
  set index 0
  set placed {}
  foreach master $gate_masters {
    set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $cursor $y
    incr cursor [$master getWidth]
    incr index
    incr gate_count
    lappend placed $inst
    lappend kept $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend tied_inputs $iterm
      }
    }
  }
  set ties {}
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$k]
    $tie setOrient [dict get $row_orients $y]
    $tie setLocation $cursor $y
    incr cursor [$tie_master getWidth]
    lappend ties $tie
    lappend placed $tie
    lappend kept $tie
  }
  set cursor $x
  set k 0
  foreach master $flop_masters {
    set flop [odb::dbInst_create $block $master spare_${cluster}_flop_$k]
    $flop setOrient [dict get $row_orients $upper_y]
    $flop setLocation $cursor $upper_y
    incr cursor [$master getWidth]
    incr k
    incr flop_count
    lappend placed $flop
    lappend tied_inputs [$flop findITerm D]
    dict for {pin pins} $taps {
      [$flop findITerm $pin] connect [lindex [nearest_tap $pins {*}[spot_centre $spot]] 2]
    }
  }
  foreach inst $placed {
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # Tie the inputs, a tie cell for each group of spare_tie_fanout
  set k 0
  foreach tie $ties {
    set net [odb::dbNet_create $block spare_${cluster}_low_$k]
    lappend tie_nets $net
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set first [expr {$k * $spare_tie_fanout}]
    foreach iterm [lrange $tied_inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr k
  }
  incr cluster
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report the clusters and their share of the function's cell area
set function_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set function_area [expr {$function_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Spare cells: %d clusters, %d gates, %d flops, %d tie cells, %.0f um2, %.2f%% of the %.0f um2 of the function's cells" \
  $cluster $gate_count $flop_count [expr {$cluster * $tie_count}] $spare_area \
  [expr {100.0 * $spare_area / $function_area}] $function_area]
