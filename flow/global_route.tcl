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

# Set the clock pads again on the global routes, which foretell the routed mean
# arrival to about 0.1 ns, where placement estimates missed it by 0.19 ns. The
# limit is held only by the repair stage after routing, which trims the mean on the
# extracted wires, because a tree that the global routes put 0.061 ns late without
# any pad came out 0.068 ns early once extracted.
if {[info exists clock_mean_arrival_routed]} {
  pad_clock_root $clock_mean_arrival_routed global_routing 0
}

# Repair on the routed wires and route the touched nets again
global_route -start_incremental

# Clock each SRAM ahead of the registers that capture its read, at the slow corner
#
# The builder balances an SRAM clock pin against the registers, but the pin's
# load gives its leaf buffer a slow edge, so the SRAM arrived up to 0.2 ns after
# its capture registers and the read lost that much of its period. A late SRAM's
# leaf buffer is sized up first where it is smaller. A pin still late gets a
# buffer of its own on the net that drives the leaf buffer of its earliest
# capture register on the free clock, and a pin late even then is driven from the
# net ahead of its leaf buffer. A capture register behind a clock gate is never
# taken, so that the SRAM keeps the free clock. Neither of the last two is kept
# where it would bring the clock window within a margin of its limit: a whole
# level came out up to 0.15 ns ahead, which took the window to its limit once
# routed. A leaf buffer left without a load is removed. The lead covers the
# change that detailed routing makes to the arrivals. They are taken on the
# global routes, because on estimates from placement a moved pin came out up to
# 0.14 ns earlier once routed.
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

# Tell whether a clock gate drives a net through buffers and inverters
proc gated_clock_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[matches_any [$master getName] $::clock_gate_cells]} {
      return 1
    }
    if {![matches_any [$master getName] [concat $::buffer_cells $::inverter_cells]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Drive an SRAM clock pin from a net, and remove a leaf buffer that it leaves without a load
proc connect_sram_clock {iterm net} {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  set driver [[$old_net getFirstOutput] getInst]
  if {[llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
}

# Give the worst setup slack of the paths from an SRAM's clock pin through its read
proc sram_read_slack {sram_name} {
  set paths [find_timing_paths -from [get_pins $sram_name/$::sram_clock_pin] -path_delay max \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "Error: no timed path starts at $sram_name/$::sram_clock_pin"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}

foreach sram [get_cells -filter "is_memory" *] {
  set sram_name [get_full_name $sram]

  # Leave a small SRAM where the tree put it while its read has room
  #
  # A 256x16 read leaves about 1 ns of the period, so only one whose read slack
  # falls under the margin is clocked ahead like the 512x64 SRAMs.
  if {[matches_any [get_property $sram ref_name] $small_sram_masters]} {
    set read_slack [sram_read_slack $sram_name]
    if {$read_slack >= $small_sram_read_margin} {
      puts [format "SRAM clock %s: read slack %.3f ns, at least %.3f ns, left on its leaf" $sram_name \
        $read_slack $small_sram_read_margin]
      continue
    }
    puts [format "SRAM clock %s: read slack %.3f ns, under %.3f ns, clocked ahead" $sram_name \
      $read_slack $small_sram_read_margin]
  }
  set captures {}
  foreach endpoint [get_fanout -from [get_pins $sram_name/$sram_data_pins] -endpoints_only] {
    set register [get_property $endpoint instance]
    if {$register ne "" && ![get_property $register is_memory]} {
      lappend captures {*}[get_pins -of_objects $register -filter "is_clock"]
    }
  }
  set target [expr {[min_clock_arrival $captures slow] - $sram_clock_lead}]
  set iterm [$block findITerm $sram_name/$sram_clock_pin]
  foreach step {size own direct} {
    set sram_arrival [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow]
    if {$sram_arrival <= $target} {
      break
    }
    set leaf_net [$iterm getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    if {![matches_any [[$leaf_buffer getMaster] getName] $buffer_cells]} {
      break
    }
    set late [expr {$sram_arrival - $target}]
    if {$step eq "size"} {
      if {[$leaf_master getWidth] > [[$leaf_buffer getMaster] getWidth]} {
        puts [format "SRAM clock %s: %.3f ns late, leaf buffer %s sized from %s to %s" $sram_name $late \
          [$leaf_buffer getName] [[$leaf_buffer getMaster] getName] $sram_leaf_buffer]
        $leaf_buffer swapMaster $leaf_master
      }
    } else {

      # Take the pin to the net that drives its earliest capture register's leaf buffer,
      # through a buffer of its own, or else to the net ahead of its own leaf buffer
      set ahead_net [[$leaf_buffer findITerm A] getNet]
      set location [$leaf_buffer getLocation]
      if {$step eq "own"} {

        # Take only capture registers on the free clock, since the SRAM must not share a gate
        set free {}
        foreach pin $captures {
          set capture_net [[$block findITerm [get_full_name $pin]] getNet]
          if {![gated_clock_net $capture_net]} {
            lappend free [list $capture_net [min_clock_arrival $pin slow]]
          }
        }
        if {[llength $free] == 0} {
          continue
        }
        set capture_net [lindex [lsort -real -index 1 $free] 0 0]
        set capture_leaf [[$capture_net getFirstOutput] getInst]
        if {![matches_any [[$capture_leaf getMaster] getName] $buffer_cells]} {
          continue
        }
        set ahead_net [[$capture_leaf findITerm A] getNet]
      }
      connect_sram_clock $iterm $ahead_net
      if {$step eq "own"} {
        insert_buffer -buffer_cell $sram_leaf_buffer -load_pins [get_pins $sram_name/$sram_clock_pin] \
          -location [lmap value $location {ord::dbu_to_microns $value}] -buffer_name sram_clock -net_name sram_clock
      }
      estimate_parasitics -global_routing
      set arrival [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow]

      # Go back to a buffer of its own where the window would come within the margin
      if {$latest_register - $arrival > $sram_clock_window - $sram_window_margin} {
        puts [format "SRAM clock %s: %.3f ns late, kept behind a buffer, since %s would take it to %.3f ns, %.3f ns ahead of the latest register" \
          $sram_name $late [expr {$step eq "own" ? "a buffer of its own" : "the net ahead"}] $arrival \
          [expr {$latest_register - $arrival}]]
        if {$step eq "direct"} {
          insert_buffer -buffer_cell $sram_leaf_buffer -load_pins [get_pins $sram_name/$sram_clock_pin] \
            -location [lmap value $location {ord::dbu_to_microns $value}] -buffer_name sram_clock -net_name sram_clock
        } else {
          connect_sram_clock $iterm $leaf_net
        }
        estimate_parasitics -global_routing
        break
      }
      puts [format "SRAM clock %s: %.3f ns late, %s" $sram_name $late \
        [expr {$step eq "own" ? "given a buffer of its own" : "driven from the net ahead"}]]
    }
    estimate_parasitics -global_routing
  }
  puts [format "SRAM clock %s: %.3f ns, %.3f ns ahead of its capture registers" $sram_name \
    [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow] [expr {$target + $sram_clock_lead - \
    [min_clock_arrival [get_pins $sram_name/$sram_clock_pin] slow]}]]
}
global_connect

# Clock the registers behind the listed inputs no earlier than the mean arrival
#
# Their budgets count from the mean arrival, and the tree clocked the crossbar receive
# registers at the spine pins up to 0.34 ns ahead of it, which a 0.9 ns budget can't
# spare. Each leaf net's share of them gets buffers of its own until it is clocked a
# margin after the mean, which covers the change that detailed routing makes.
if {[info exists mean_clocked_inputs]} {
  estimate_parasitics -global_routing
  set mean [mean_clock_arrival $clock_port slow]
  set groups [dict create]
  foreach endpoint [get_fanout -from [get_ports $mean_clocked_inputs] -endpoints_only] {
    set register [get_property $endpoint instance]
    if {$register eq "" || [get_property $register is_memory]} {
      continue
    }
    set clock_pin [get_pins -of_objects $register -filter "is_clock"]
    set net [[$block findITerm [get_full_name $clock_pin]] getNet]
    dict lappend groups [$net getName] $clock_pin
  }
  foreach {net_name pins} $groups {
    set pins [lsort -unique $pins]
    set before [min_clock_arrival $pins slow]
    set added 0
    while {[min_clock_arrival $pins slow] < $mean + $mean_clock_margin && $added < $mean_clock_buffers} {
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
      insert_buffer -buffer_cell $mean_clock_buffer -load_pins $pins -location $location \
        -buffer_name input_clock -net_name input_clock
      estimate_parasitics -global_routing
      incr added
    }
    if {$added > 0} {
      puts [format "Input registers on %s: %d, from %.3f to %.3f ns against a mean of %.3f ns, %d buffers" \
        $net_name [llength $pins] $before [min_clock_arrival $pins slow] $mean $added]
    }
  }
}

bound_crossbar_repair $crossbar_repair_delay
repair_timing -setup
bound_crossbar_repair 0

# Size cells down on paths with slack, keeping a setup margin for detailed routing
# and leaving the crossbar paths as setup repair made them
if {$power_recovery_percent > 0} {
  hold_crossbar_cells 1
  repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_setup_margin
  hold_crossbar_cells 0
  report_stage_timing 7_route_recovered global_routing
}

set_sram_hold_margin $sram_hold_margin
set_scan_input_hold_margin $scan_input_hold_margin
repair_timing -hold -hold_margin $hold_margin
set_sram_hold_margin 0
set_scan_input_hold_margin 0
buffer_bare_ports
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion.rpt
check_placement -verbose
report_stage_timing 7_route global_routing
report_stage_area 7_route
write_stage 7_route
write_guides $layout_dir/7_route.guide
