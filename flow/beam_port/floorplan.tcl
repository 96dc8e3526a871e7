# Beam port floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Sum the netlist's areas, each flip-flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_flops $name]} {
    set master [$db findMaster [dict get $scan_flops $name]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Stack the SRAM rows from the spine edge, in core coordinates
set bank [$db findMaster $bank_master]
set pointer [$db findMaster $pointer_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set pointer_width [ord::dbu_to_microns [$pointer getWidth]]
set pointer_height [ord::dbu_to_microns [$pointer getHeight]]
if {[info exists bank_pair_channels]} {
  # Each bank is a pair of macros face to face round a channel, IB0 and ES on the west
  # column with PR between them, and IB1 on the east
  #
  # A pair's upper macro stands on the first row above its channel, so a pair takes its
  # channel rounded up to whole rows.
  set ingress_pair [expr {[round_up [expr {$bank_height + [dict get $bank_pair_channels ingress]}] $row_height] + $bank_height}]
  set egress_pair [expr {[round_up [expr {$bank_height + [dict get $bank_pair_channels egress]}] $row_height] + $bank_height}]
  set bank0_y $spine_band
  set bank1_y [expr {$bank0_y + [round_up [expr {$ingress_pair + $macro_halo}] $row_height]}]
  if {[info exists pointer_column] && $pointer_column eq "east"} {
    # PR stands under IB1 across their shared halo, so the west stack is the spine band,
    # IB0's pair, a logic band, ES's pair and the outer band, and ES goes to the top once
    # the core is sized
    set pointer_y [expr {$bank1_y - [round_up [expr {$pointer_height + $macro_halo}] $row_height]}]
    set stack_height [round_up [expr {$bank0_y + $ingress_pair + $pair_band_minimum + $egress_pair + \
      $outer_band_minimum}] $row_height]
  } else {
    set pointer_y [expr {$bank0_y + [round_up [expr {$ingress_pair + $macro_halo}] $row_height]}]
    set egress_y [expr {$pointer_y + [round_up [expr {$pointer_height + $pointer_band}] $row_height]}]
    set stack_height [round_up [expr {$egress_y + $egress_pair + $outer_band_minimum}] $row_height]
  }
  set stack_width [round_up [expr {2 * $bank_width + $west_channel + $bank_edge_clearance + $pair_column_gap}] $site_width]
} else {
  set bank0_y $spine_band
  set bank1_y [expr {$bank0_y + [round_up [expr {$bank_height + [lindex $bank_row_gaps 0]}] $row_height]}]
  set pointer_y [expr {$bank0_y + [round_up [expr {$bank_height + 2 * $macro_halo}] $row_height]}]
  set egress_y [expr {max($pointer_y + [round_up [expr {$pointer_height + $pointer_band}] $row_height], \
                          $bank1_y + [round_up [expr {$bank_height + [lindex $bank_row_gaps 1]}] $row_height])}]
  set stack_height [round_up [expr {$egress_y + $bank_height + $outer_band_minimum}] $row_height]
  set stack_width [round_up [expr {$bank_width + $west_channel + $bank_edge_clearance + $logic_column_minimum}] $site_width]
}

# Size the core for the final utilization, but never below the stack
set core_area [expr {($cell_area * $cell_growth + $macro_area) / ($core_utilization / 100.0)}]
set core_width [round_up [expr {sqrt($core_area * $core_aspect)}] $site_width]
puts [format "Core: (%.0f um2 of cells * %.2f + %.0f um2 of macros) / %.2f = %.0f um2" \
  $cell_area $cell_growth $macro_area [expr {$core_utilization / 100.0}] $core_area]
if {$core_width < $stack_width} {
  puts [format "Core: %.2f um wide for the two bank columns in place of %.2f um" $stack_width $core_width]
  set core_width $stack_width
}
set core_height [round_up [expr {$core_area / $core_width}] $row_height]
if {$core_height < $stack_height} {
  puts [format "Core: %.2f um high for the SRAM stack in place of %.2f um" $stack_height $core_height]
  set core_height $stack_height
  set core_width [expr {max($stack_width, [round_up [expr {$core_area / $core_height}] $site_width])}]
  puts [format "Core: %.2f um wide to keep the utilization at the stack's height" $core_width]
}

# Keep the frozen core, which the rule's core must fit
if {[info exists core_size]} {
  lassign $core_size frozen_width frozen_height
  if {$core_width > $frozen_width + 1e-3 || $core_height > $frozen_height + 1e-3} {
    puts [format "Error: the rule's core of %.2f x %.2f um exceeds the frozen core of %.2f x %.2f um" \
      $core_width $core_height $frozen_width $frozen_height]
    exit 1
  }
  puts [format "Core: the frozen %.2f x %.2f um in place of the rule's %.2f x %.2f um" \
    $frozen_width $frozen_height $core_width $core_height]
  set core_width $frozen_width
  set core_height $frozen_height
}
if {[info exists pointer_column] && $pointer_column eq "east"} {
  set egress_y [round_down [expr {$core_height - $outer_band_minimum - $egress_pair}] $row_height]
}
puts [format "Core: %.2f x %.2f um, %.1f%% utilization when final" $core_width $core_height \
  [expr {100.0 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]]

# Make the die with a margin of whole sites and rows
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Die: %.2f x %.2f um" $die_width $die_height]

# Find the SRAMs and put the banks in alternating columns, PR in the middle of the west side
set pointer_ram [find_macro $pointer_master $pointer_ram_pattern]
set west [expr {$margin_x + [round_up $west_channel $site_width]}]
set east [expr {$margin_x + [round_down [expr {$core_width - $bank_width - $bank_edge_clearance}] $site_width]}]
set pointer_x [expr {$west + [round_down [expr {($east - $macro_halo - $west - $pointer_width) / 2}] $site_width]}]
if {[info exists bank_pair_channels]} {
  set pointer_x [expr {$west + [round_down [expr {($bank_width - $pointer_width) / 2}] $site_width]}]
}
set pointer_orientation MX
if {[info exists pointer_column] && $pointer_column eq "east"} {
  # Face PR's pins south to the rows above the spine band, at the west end of the east
  # column, so that the passage to IB0's pair stays the column gap
  set pointer_x $east
  set pointer_orientation R0
}
foreach name {bank0_y pointer_y egress_y} {
  set $name [expr {[set $name] + $margin_y}]
}

if {[info exists bank_pair_channels]} {
  # Place each pair's lower macro mirrored with its pins up and the upper one unrotated
  # with its pins down, and IB1 on the east just above IB0's row
  #
  # With IB1 halfway up the east column, the gap between the columns beside both ingress
  # pairs overflowed global routing by about 300 tracks on Metal2 and Metal4.
  set bank1_y [expr {$bank0_y + [round_up [expr {$ingress_pair + $macro_halo}] $row_height]}]
  set banks {}
  foreach {name x y channel_name} [list \
      ingress_bank0 $west $bank0_y ingress \
      ingress_bank1 $east $bank1_y ingress \
      egress_buffer $west $egress_y egress] {
    set lower [find_macro $bank_master [set ${name}_lower_pattern]]
    set upper [find_macro $bank_master [set ${name}_upper_pattern]]
    set upper_y [round_up [expr {$y + $bank_height + [dict get $bank_pair_channels $channel_name]}] $row_height]
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
    place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
    lappend banks $lower $upper

    # Keep the channel for the bank's own cells and its wires, which leave at the channel's end
    set channel [odb::dbBlockage_create $block [[$lower getBBox] xMin] [[$lower getBBox] yMax] \
      [[$upper getBBox] xMax] [[$upper getBBox] yMin]]
    $channel setMaxDensity [dict get $bank_pair_densities $channel_name]
    # Keep cells off the outer sides, and only a pin access strip off the channel side
    foreach inst [list $lower $upper] side {top bottom} {
      set box [$inst getBBox]
      set halo [ord::microns_to_dbu $macro_halo]
      set clearance [ord::microns_to_dbu $pair_pin_clearance]
      set core [$block getCoreArea]
      set y1 [expr {[$box yMin] - ($side eq "top" ? $halo : $clearance)}]
      set y2 [expr {[$box yMax] + ($side eq "top" ? $clearance : $halo)}]
      odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min($y2, [$core yMax])}]
    }
  }
  place_macro -macro_name [$pointer_ram getName] -location [list $pointer_x $pointer_y] -orientation $pointer_orientation -exact
  $pointer_ram setPlacementStatus FIRM
  add_keepout $pointer_ram $macro_halo
  set placed [concat $banks [list $pointer_ram]]

  # Bound the cells in the passage between the columns, over the height where both hold macros
  if {[info exists passage_density]} {
    set west_top 0
    set east_bottom [[$block getDieArea] yMax]
    set east_top 0
    set west_bottom $east_bottom
    foreach inst $placed {
      set box [$inst getBBox]
      if {[$box xMin] < [ord::microns_to_dbu $east]} {
        set west_bottom [expr {min($west_bottom, [$box yMin])}]
        set west_top [expr {max($west_top, [$box yMax])}]
      } else {
        set east_bottom [expr {min($east_bottom, [$box yMin])}]
        set east_top [expr {max($east_top, [$box yMax])}]
      }
    }
    set passage [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$west + $bank_width}]] \
      [expr {max($west_bottom, $east_bottom)}] [ord::microns_to_dbu $east] [expr {min($west_top, $east_top)}]]
    $passage setMaxDensity $passage_density
  }
} else {
  set ingress_bank0 [find_macro $bank_master $ingress_bank0_pattern]
  set ingress_bank1 [find_macro $bank_master $ingress_bank1_pattern]
  set egress_buffer [find_macro $bank_master $egress_buffer_pattern]
  set bank1_y [expr {$bank1_y + $margin_y}]

  # Place the SRAMs
  place_macro -macro_name [$ingress_bank0 getName] -location [list $west $bank0_y] -orientation R0 -exact
  place_macro -macro_name [$ingress_bank1 getName] -location [list $east $bank1_y] -orientation R0 -exact
  place_macro -macro_name [$pointer_ram getName] -location [list $pointer_x $pointer_y] -orientation MX -exact
  place_macro -macro_name [$egress_buffer getName] -location [list $west $egress_y] -orientation R0 -exact

  # Keep cells off their halos
  set placed [list $ingress_bank0 $ingress_bank1 $pointer_ram $egress_buffer]
  foreach inst $placed {
    add_keepout $inst $macro_halo
  }
}

# Fix the SRAMs
foreach inst $placed {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s: %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
set stack_top 0
foreach inst $placed {
  set stack_top [expr {max($stack_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
puts [format "Outer band: %.1f um" [expr {$margin_y + $core_height - $stack_top}]]
