# Cell switch floorplan

set block [ord::get_db_block]

# Find the partition of each beam by the demodulator port that it serves
set partitions [dict create]
foreach beam {0 1 2 3} {
  set net [[$block findBTerm "dmd${beam}_valid"] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $partition_masters} {
      dict set partitions $beam [$iterm getInst]
    }
  }
  if {![dict exists $partitions $beam]} {
    puts "Error: no partition serves beam $beam"
    exit 1
  }
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Size the die around the quadrants and the spine
set spine [round_up $spine_height $row_height]
set die_width [expr {2 * $partition_width + $channel_width + $west_edge_row + $edge_rows}]
set die_height [expr {2 * $partition_height + $spine + 2 * $edge_rows}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "Die: 2 x %.2f + %.2f + %.2f + %.2f = %.2f um wide, 2 x %.2f + %.2f + 2 x %.2f = %.2f um high" \
  $partition_width $channel_width $west_edge_row $edge_rows $die_width $partition_height $spine $edge_rows $die_height]

# Place the north pair unrotated and the south pair mirrored, spine edges facing the spine
set west $west_edge_row
set east [expr {$west_edge_row + $partition_width + $channel_width}]
set south $edge_rows
set north [expr {$edge_rows + $partition_height + $spine}]
set corners [dict create 0 [list $west $north] 1 [list $east $north] 2 [list $west $south] 3 [list $east $south]]
foreach beam {0 1 2 3} {
  set inst [dict get $partitions $beam]
  place_macro -macro_name [$inst getName] -location [dict get $corners $beam] \
    -orientation [dict get $partition_orientations $beam] -exact
  $inst setPlacementStatus FIRM
}

# Put the plan SRAMs side by side near the west end of the spine, pins down to the spine logic
set plan_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plan_master} {
    lappend plan_srams $inst
  }
}
if {[llength $plan_srams] != 2} {
  puts "Error: [llength $plan_srams] plan SRAMs, not 2"
  exit 1
}
set plan_width [ord::dbu_to_microns [[[lindex $plan_srams 0] getMaster] getWidth]]
set plan_height [ord::dbu_to_microns [[[lindex $plan_srams 0] getMaster] getHeight]]
set spine_top [expr {$south + $partition_height + $spine}]
set plan_y [expr {$spine_top - $macro_halo - [round_up $plan_height $row_height]}]
set plan_x [round_down [expr {$die_width * $plan_center_fraction - $plan_gap / 2.0 - $plan_width}] $site_width]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $plan_srams] {
  place_macro -macro_name [$inst getName] -location [list $plan_x $plan_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  add_keepout $inst $macro_halo
  set plan_x [round_up [expr {$plan_x + $plan_width + $plan_gap}] $site_width]
}

# Report the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %s: %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

# Keep global placement out of the channels between the partitions
#
# Soft blockages leave the rows to the buffers that repair and the clock tree
# add later, while the crossbar logic stays in the spine.
set core [$block getCoreArea]
set channel_x1 [ord::microns_to_dbu [expr {$west + $partition_width}]]
set channel_x2 [ord::microns_to_dbu $east]
foreach {y1 y2} [list [$core yMin] [ord::microns_to_dbu [expr {$south + $partition_height}]] \
                      [ord::microns_to_dbu $north] [$core yMax]] {
  set channel [odb::dbBlockage_create $block $channel_x1 $y1 $channel_x2 $y2]
  $channel setSoft
}
