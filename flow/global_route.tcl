# Global routing stage

source [file join [file dirname [info script]] load.tcl]
read_stage 6_clock {slow fast}

# Time the built tree, with scan enable free
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# Derate the thin layers for detailed routing
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -allow_congestion -verbose
report_stage_timing 7_route_unrepaired global_routing

# Repair on the routed wires and route the touched nets again
global_route -start_incremental

# Clock each SRAM ahead of the registers that capture its read, at the slow corner
#
# The builder balances an SRAM clock pin against the registers, but the pin's
# load gives its leaf buffer a slow edge, so the SRAM arrived up to 0.2 ns after
# its capture registers and the read lost that much of its period. A late SRAM's
# leaf buffer is sized up first where it is smaller, and a pin still late moves
# to the net ahead of its leaf buffer, unless that input would bring the clock
# window within a margin of its limit. A leaf buffer left without a load is
# removed. The lead covers the change that detailed routing makes to the
# arrivals. They are taken on the global routes, because on estimates from
# placement a moved pin came out up to 0.14 ns earlier once routed.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
set latest_register 0.0
foreach register [all_registers -edge_triggered] {
  if {![get_property $register is_memory]} {
    set pin [get_pins -of_objects $register -filter "is_clock"]
    set latest_register [expr {max($latest_register, [min_clock_arrival $pin slow])}]
  }
}
foreach sram [get_cells -filter "is_memory" *] {
  set sram_name [get_full_name $sram]
  set captures {}
  foreach endpoint [get_fanout -from [get_pins $sram_name/$sram_data_pins] -endpoints_only] {
    set register [get_property $endpoint instance]
    if {$register ne "" && ![get_property $register is_memory]} {
      lappend captures {*}[get_pins -of_objects $register -filter "is_clock"]
    }
  }
  set target [expr {[min_clock_arrival $captures slow] - $sram_clock_lead}]
  for {set step 0} {$step <= $sram_clock_levels} {incr step} {
    set sram_arrival [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow]
    if {$sram_arrival <= $target} {
      break
    }
    set iterm [$block findITerm $sram_name/$sram_clock_pin]
    set leaf_net [$iterm getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    if {![matches_any [[$leaf_buffer getMaster] getName] $buffer_cells]} {
      break
    }
    if {$step == 0} {
      if {[$leaf_master getWidth] <= [[$leaf_buffer getMaster] getWidth]} {
        continue
      }
      puts [format "SRAM clock %s: %.3f ns late, leaf buffer %s sized from %s to %s" $sram_name \
        [expr {$sram_arrival - $target}] [$leaf_buffer getName] [[$leaf_buffer getMaster] getName] $sram_leaf_buffer]
      $leaf_buffer swapMaster $leaf_master
    } else {
      set ahead [min_clock_arrival [get_pins [$leaf_buffer getName]/A] slow]
      if {$latest_register - $ahead > $sram_clock_window - $sram_window_margin} {
        puts [format "SRAM clock %s: %.3f ns late, kept behind %s, whose input is %.3f ns ahead of the latest register" \
          $sram_name [expr {$sram_arrival - $target}] [$leaf_buffer getName] [expr {$latest_register - $ahead}]]
        break
      }
      puts [format "SRAM clock %s: %.3f ns late, moved ahead of %s" $sram_name \
        [expr {$sram_arrival - $target}] [$leaf_buffer getName]]
      $iterm disconnect
      $iterm connect [[$leaf_buffer findITerm A] getNet]
      if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $leaf_net
      }
    }
    estimate_parasitics -global_routing
  }
  puts [format "SRAM clock %s: %.3f ns, %.3f ns ahead of its capture registers" $sram_name \
    [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow] [expr {$target + $sram_clock_lead - \
    [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow]}]]
}

repair_timing -setup
set_sram_hold_margin $sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_sram_hold_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion.rpt
check_placement -verbose
report_stage_timing 7_route global_routing
report_stage_area 7_route
write_stage 7_route
write_guides $layout_dir/7_route.guide
