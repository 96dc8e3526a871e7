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
set bank0_y $spine_band
set bank1_y [expr {$bank0_y + [round_up [expr {$bank_height + [lindex $bank_row_gaps 0]}] $row_height]}]
set pointer_y [expr {$bank0_y + [round_up [expr {$bank_height + 2 * $macro_halo}] $row_height]}]
set egress_y [expr {max($pointer_y + [round_up [expr {$pointer_height + $pointer_band}] $row_height], \
                        $bank1_y + [round_up [expr {$bank_height + [lindex $bank_row_gaps 1]}] $row_height])}]
set stack_height [round_up [expr {$egress_y + $bank_height + $outer_band_minimum}] $row_height]
set stack_width [round_up [expr {$bank_width + $west_channel + $bank_edge_clearance + $logic_column_minimum}] $site_width]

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

# Find the SRAMs
set ingress_bank0 [find_macro $bank_master $ingress_bank0_pattern]
set ingress_bank1 [find_macro $bank_master $ingress_bank1_pattern]
set egress_buffer [find_macro $bank_master $egress_buffer_pattern]
set pointer_ram [find_macro $pointer_master $pointer_ram_pattern]

# Put the banks in alternating columns and PR in the middle of the west side
set west [expr {$margin_x + [round_up $west_channel $site_width]}]
set east [expr {$margin_x + [round_down [expr {$core_width - $bank_width - $bank_edge_clearance}] $site_width]}]
set pointer_x [expr {$west + [round_down [expr {($east - $macro_halo - $west - $pointer_width) / 2}] $site_width]}]
foreach name {bank0_y bank1_y pointer_y egress_y} {
  set $name [expr {[set $name] + $margin_y}]
}

# Place the SRAMs
place_macro -macro_name [$ingress_bank0 getName] -location [list $west $bank0_y] -orientation R0 -exact
place_macro -macro_name [$ingress_bank1 getName] -location [list $east $bank1_y] -orientation R0 -exact
place_macro -macro_name [$pointer_ram getName] -location [list $pointer_x $pointer_y] -orientation MX -exact
place_macro -macro_name [$egress_buffer getName] -location [list $west $egress_y] -orientation R0 -exact

# Fix the SRAMs and keep cells off their halos
foreach inst [list $ingress_bank0 $ingress_bank1 $pointer_ram $egress_buffer] {
  $inst setPlacementStatus FIRM
  add_keepout $inst $macro_halo
  set box [$inst getBBox]
  puts [format "Macro %s: %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts [format "Outer band: %.1f um" [expr {$margin_y + $core_height - $egress_y - $bank_height}]]
