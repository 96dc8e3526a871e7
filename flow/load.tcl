# Layout session setup

set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
set flow_dir [file normalize [file dirname [info script]]]
file mkdir $report_dir

source $flow_dir/kit.tcl
source $flow_dir/$level/settings.tcl
if {[info exists ::env(PRODUCT)] && $::env(PRODUCT) ne ""} {
  source $flow_dir/$level/settings_$::env(PRODUCT).tcl
}
set_thread_count $::env(THREADS)

# Read the Liberty views of one corner, or of several as named corners
proc read_libraries {corners} {
  global kit_dir cell_libraries sram_library_suffix macro_masters
  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    read_liberty {*}$corner_option $kit_dir/[dict get $cell_libraries $corner]
    foreach master $macro_masters {
      read_liberty {*}$corner_option $kit_dir/sg13g2_sram/lib/$master[dict get $sram_library_suffix $corner]
    }
    if {[info exists ::env(PARTITION_VIEWS)]} {
      foreach partition $::partition_masters {
        read_liberty {*}$corner_option $::env(PARTITION_VIEWS)/${partition}_$corner.lib
      }
    }
  }
}

# Read the physical views
proc read_physical_views {} {
  global tech_lef cell_lef sram_lef_dir macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_lef_dir/$master.lef
  }
  if {[info exists ::env(PARTITION_VIEWS)]} {
    foreach partition $::partition_masters {
      read_lef $::env(PARTITION_VIEWS)/$partition.lef
    }
  }
}

# Read the functional constraints and stop on any name that matches nothing
#
# Messages of a failed match are caught from the log text, because the timer
# only warns about them. A level that sets estimate_by_extraction_rules has its
# wires estimated from the kit's extraction rules, which are read after the
# platform's wire values and replace them.
proc read_constraints {sdc_file} {
  with_output_to_variable sdc_messages { read_sdc $sdc_file }
  puts -nonewline $sdc_messages
  set misses [regexp -all -line {not found|matches nothing|no objects} $sdc_messages]
  if {$misses > 0} {
    puts "Error: $misses names in $sdc_file match nothing"
    exit 1
  }
  source $::rc_script
  if {[info exists ::estimate_by_extraction_rules] && $::estimate_by_extraction_rules} {
    set_extraction_rules_file $::extraction_rules
  }
}

# Open the database of an earlier stage
proc read_stage {stage {corners slow}} {
  global layout_dir
  read_libraries $corners
  read_db $layout_dir/$stage.odb
  set_dont_use $::dont_use_cells
}

# Save the database and its DEF
proc write_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "Saved $layout_dir/$stage.odb"
}

# Ask a margin of hold at the SRAM inputs on top of the constraints
#
# A pin's uncertainty replaces its clock's, so the constraints' own hold
# uncertainty is given again with the margin added. A margin of 0 restores it.
proc set_sram_hold_margin {margin} {
  set srams [get_cells -filter "is_memory" *]
  if {[llength $srams] > 0} {
    set clock_pins [get_pins -of_objects $srams -filter "direction == input && is_clock"]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] $clock_pins
  }
}

# Ask a margin of hold at the registers that the scan inputs feed
#
# The chip's port budgets count from the mean clock arrival of all the block's
# registers, which flat timing finds about 0.09 ns earlier at the fast corner than
# the top does with the partitions' views. A margin of 0 restores the constraints.
proc set_scan_input_hold_margin {margin} {
  set clock_pins {}
  foreach endpoint [get_fanout -from [get_ports scan_in*] -endpoints_only] {
    set register [get_property $endpoint instance]
    if {$register ne "" && ![get_property $register is_memory]
        && [get_property $register ref_name] ni $::partition_masters} {
      lappend clock_pins {*}[get_pins -of_objects $register -filter "is_clock"]
    }
  }
  if {[llength $clock_pins] > 0} {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [lsort -unique $clock_pins]
  }
}

# Hold every crossbar path to part of the period while setup is repaired
#
# The top times a crossbar path through the partitions' views, which take less
# than their 1.2 ns budgets, so a path of the top could use more than its 3.8 ns
# from pin to pin and still meet the period. With the part given, the top's share
# comes out below its budget. A part of 0 removes the bound.
proc bound_crossbar_repair {part} {
  if {[llength $::partition_masters] == 0} {
    return
  }
  set sending [get_pins -quiet -filter "direction == output" *u_port*/xbar_tx_*]
  set receiving [get_pins -quiet -filter "direction == input" *u_port*/xbar_rx_*]
  if {[llength $sending] == 0 || [llength $receiving] == 0} {
    puts "Error: no crossbar pins on the partitions"
    exit 1
  }
  if {$part > 0} {
    set_max_delay $part -through $sending -to $receiving
  } else {
    unset_path_exceptions -setup -through $sending -to $receiving
  }
}

# Hold or free the cells on the crossbar paths between the partitions
#
# A held cell is neither sized nor buffered, so that sizing for power keeps the
# top's share of each crossbar path where setup repair left it.
proc hold_crossbar_cells {hold} {
  if {[llength $::partition_masters] == 0} {
    return
  }
  set sending [get_pins -quiet -filter "direction == output" *u_port*/xbar_tx_*]
  set receiving [get_pins -quiet -filter "direction == input" *u_port*/xbar_rx_*]
  set ahead [get_fanout -from $sending -only_cells]
  set behind [lmap cell [get_fanin -to $receiving -only_cells] {get_full_name $cell}]
  set cells [lmap cell $ahead {expr {[get_full_name $cell] in $behind && [get_full_name $cell] ne "" &&
    ![string match u_port* [get_full_name $cell]] ? $cell : [continue]}}]
  if {[llength $cells] == 0} {
    puts "Error: no cells on the crossbar paths"
    exit 1
  }
  if {$hold} {
    set_dont_touch $cells
    puts "Crossbar: [llength $cells] cells held"
  } else {
    unset_dont_touch $cells
  }
}

# Extract the routed wires and hand them to the timer
proc read_extracted_parasitics {stage} {
  global layout_dir
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $layout_dir/$stage.spef
  read_spef $layout_dir/$stage.spef
}

# Report setup and hold timing on wires estimated from placement or global routes,
# or on extracted wires that are already read
proc report_stage_timing {stage {wires placement}} {
  global report_dir
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $report_dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $report_dir/${stage}_hold_paths.rpt
  report_worst_slack -max -digits 3 > $report_dir/${stage}_wns.rpt
  report_tns -max -digits 3 >> $report_dir/${stage}_wns.rpt
  report_worst_slack -min -digits 3 >> $report_dir/${stage}_wns.rpt
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Timing at %s: WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $wns $tns $hold]
}

# Give the earliest late arrival of the clock's rising edge over some clock pins at a corner
proc min_clock_arrival {pins corner} {
  set earliest ""
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
      if {$earliest eq "" || $late < $earliest} {
        set earliest $late
      }
    }
  }
  if {$earliest eq ""} {
    puts "Error: no clock arrives at [get_full_name [lindex $pins 0]]"
    exit 1
  }
  return $earliest
}

# Report the spread of clock arrivals over the registers and SRAM clock pins
#
# Each pin counts midway between its early and late arrival, so that the
# derates cancel. Returns the widest spread over the corners.
proc report_clock_window {stage clock corners} {
  global report_dir
  set widest 0.0
  set channel [open $report_dir/${stage}_clock_window.rpt w]
  foreach corner $corners {
    set first ""
    set last ""
    foreach pin [all_registers -clock_pins] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        continue
      }
      set arrival [expr {($early + $late) / 2}]
      if {$first eq "" || $arrival < [lindex $first 0]} {
        set first [list $arrival [get_full_name $pin]]
      }
      if {$last eq "" || $arrival > [lindex $last 0]} {
        set last [list $arrival [get_full_name $pin]]
      }
    }
    if {$first eq ""} {
      puts "Error: no clock arrival of $clock found at $corner"
      exit 1
    }
    set window [expr {[lindex $last 0] - [lindex $first 0]}]
    set widest [expr {max($widest, $window)}]
    set line [format "Clock window of %s at %s: %.3f ns, from %.3f ns at %s to %.3f ns at %s" $clock $corner \
      $window [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]]
    puts $line
    puts $channel $line
  }
  close $channel
  return $widest
}

# Sum the cell and macro areas of the placed design, fill left out and spare cells apart
proc report_stage_area {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set cells 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::fill_cells} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
  puts [format "Area at %s: %d cells, %.0f um2 of cells, %.0f um2 of macros, %.1f%% of the core" \
    $stage $cells $cell_area $macro_area $utilization]
  puts [format "Spare cells at %s: %d cells, %.0f um2" $stage $spares $spare_area]
}

# Find exactly one macro by master name and instance path, read without escapes
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "Error: [llength $found] instances of $master_name match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

# Keep standard cells out of a ring around a placed macro
proc add_keepout {inst halo} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  set core [$block getCoreArea]
  set x1 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $margin, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Round a length up to a whole number of steps
proc round_up {length step} {
  return [expr {ceil($length / $step - 1e-6) * $step}]
}

# Round a length down to a whole number of steps
proc round_down {length step} {
  return [expr {floor($length / $step + 1e-6) * $step}]
}

# Collect port names by pattern
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Match a name against a list of patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Remove cells of some masters that drive nothing, spare cells apart
#
# Each pass frees the cell in front, so the passes go on until none is found.
proc remove_unloaded_cells {patterns} {
  set block [ord::get_db_block]
  set removed {}
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![matches_any [[$inst getMaster] getName] $patterns] || [string match spare_* [$inst getName]]} {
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
}

# Buffer each input port whose net reaches logic directly
#
# Setup repair can take out the buffer that buffer_ports put on a port whose paths it
# shortens, and sign-off wants a buffer between every port and its logic. Loads on
# buffers, inverters, antenna diodes and macros leave a port as it is.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set kept [concat $::buffer_cells $::inverter_cells $::antenna_diode]
      if {[$master getType] ne "BLOCK" && ![matches_any [$master getName] $kept]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell $::buffer_cell -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_buffer
    puts "Port [$bterm getName] given a buffer again after repair"
  }
}

# Give the mean clock arrival over the registers and SRAMs, midway between early and late
proc mean_clock_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    puts "Error: no arrival of $clock at a register"
    exit 1
  }
  return [expr {$total / $count}]
}

# Take a pad cell out again, with its loads back on its input net
proc remove_clock_pad {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Put one pad cell between the clock pin and the tree's first cells, beside them
proc insert_clock_pad {cell} {
  set port_net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  set x 0
  set y 0
  set loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $loads]}]] \
    [ord::dbu_to_microns [expr {$y / [llength $loads]}]]]
  set pad [insert_buffer -buffer_cell $cell -net [$port_net getName] -location $location \
    -buffer_name clock_pad -net_name clock_pad]
  return [[ord::get_db_block] findInst [get_full_name $pad]]
}

# Run a change of the clock root and estimate the wires again
#
# On the global routes the changed nets are routed again first, because a net
# without a route is estimated otherwise and moved the mean by 0.03 ns.
proc change_clock_root {wires script} {
  if {$wires eq "global_routing"} {
    global_route -start_incremental
  }
  set result [uplevel 1 $script]
  if {$wires eq "global_routing"} {
    global_route -end_incremental
  }
  estimate_parasitics -$wires
  return $result
}

# Give the tree's first cells, behind the clock pin and its pads
proc clock_root_loads {} {
  set net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match clock_pad* [[lindex $loads 0] getName]]} {
      set net [[[lindex $loads 0] findITerm X] getNet]
    } else {
      return $loads
    }
  }
}

# Give the mean clock arrival at both corners, and its furthest miss of a target
# over the held corners
proc clock_means {} {
  return [dict create slow [mean_clock_arrival $::clock_port slow] fast [mean_clock_arrival $::clock_port fast]]
}

proc clock_miss {means target} {
  set miss 0.0
  foreach corner $::clock_mean_corners {
    set miss [expr {max($miss, abs([dict get $means $corner] - [dict get $target $corner]))}]
  }
  return $miss
}

proc format_means {means target} {
  return [format "%.3f ns slow, %.3f ns fast, %+.3f and %+.3f ns from the target" [dict get $means slow] \
    [dict get $means fast] [expr {[dict get $means slow] - [dict get $target slow]}] \
    [expr {[dict get $means fast] - [dict get $target fast]}]]
}

# Pad the clock root until the mean arrival at the registers meets a target
#
# The target gives the slow and the fast corner, and a change is judged by its
# furthest miss over the corners of clock_mean_corners. Earlier pads are taken out first. Pads are added while
# one brings the mean nearer, and then one more pad or none and every size of the
# tree's first cells are tried together: the first cells drive the trunk, so a size
# moves the mean by 0.1 ns, about as much as a pad, and together they come within a
# few picoseconds. Where it is held, the stage fails if the mean ends further from
# the target than clock_mean_limit at either corner.
proc pad_clock_root {target wires {held 1}} {
  change_clock_root $wires {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clock_pad* [$inst getName]]} {
        remove_clock_pad $inst
      }
    }
  }
  set means [clock_means]
  puts "Clock mean arrival: [format_means $means $target] without pads"
  set pads 0
  while {[clock_miss $means $target] > $::clock_mean_tolerance && [dict get $means slow] < [dict get $target slow]} {
    set best ""
    foreach cell $::clock_pad_cells {
      set pad [change_clock_root $wires {insert_clock_pad $cell}]
      set next [clock_means]
      if {$best eq "" || [clock_miss $next $target] < [clock_miss [lindex $best 1] $target]} {
        set best [list $cell $next]
      }
      change_clock_root $wires {remove_clock_pad $pad}
    }
    if {[clock_miss [lindex $best 1] $target] >= [clock_miss $means $target]} {
      break
    }
    change_clock_root $wires {insert_clock_pad [lindex $best 0]}
    set means [clock_means]
    incr pads
    puts "Clock mean arrival: [format_means $means $target] after a pad of [lindex $best 0]"
  }

  # Try one more pad or none with each size of the tree's first cells
  set best [list "" "" $means]
  foreach cell [concat {{}} $::clock_pad_cells] {
    set pad ""
    if {$cell ne ""} {
      set pad [change_clock_root $wires {insert_clock_pad $cell}]
    }
    set loads [clock_root_loads]
    set original [[[lindex $loads 0] getMaster] getName]
    set family [regsub {_[0-9]+$} $original {}]
    foreach size $::clock_trim_sizes {
      set master [[ord::get_db] findMaster ${family}_$size]
      if {$master eq "NULL" || [llength [lsort -unique [lmap load $loads {[$load getMaster] getName}]]] != 1} {
        continue
      }
      change_clock_root $wires {
        foreach load $loads {
          $load swapMaster $master
        }
      }
      set next [clock_means]
      if {[clock_miss $next $target] < [clock_miss [lindex $best 2] $target]} {
        set best [list $cell ${family}_$size $next]
      }
    }
    change_clock_root $wires {
      foreach load $loads {
        $load swapMaster [[ord::get_db] findMaster $original]
      }
      if {$pad ne ""} {
        remove_clock_pad $pad
      }
    }
  }
  lassign $best cell size
  if {$cell ne ""} {
    change_clock_root $wires {insert_clock_pad $cell}
    incr pads
  }
  if {$size ne ""} {
    set master [[ord::get_db] findMaster $size]
    change_clock_root $wires {
      foreach load [clock_root_loads] {
        $load swapMaster $master
      }
    }
  }
  set means [clock_means]
  puts [format "Clock mean arrival: %s with %d pad cells, the last %s, and the tree's first cells as %s" \
    [format_means $means $target] $pads [expr {$cell eq "" ? "kept" : $cell}] [expr {$size eq "" ? "they were" : $size}]]
  if {$held && [clock_miss $means $target] > $::clock_mean_limit} {
    puts [format "Error: the mean clock arrival misses its target by %.3f ns, more than %.3f ns" \
      [clock_miss $means $target] $::clock_mean_limit]
    exit 1
  }
  return $means
}

# Trim the mean clock arrival on the extracted wires by the masters of the root
#
# Each master of the pads and each size of the tree's first cells is tried, with
# the wires as they are, and the pair nearest the target at the held corners is
# kept. Only masters change, so no clock net is routed anew, unless the last pad has to
# go. Both corners of
# clock_trim_corners are held here, since the wires are final.
proc trim_clock_root {target} {
  set held $::clock_mean_corners
  set ::clock_mean_corners $::clock_trim_corners
  set pads {}
  set net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match clock_pad* [[lindex $loads 0] getName]]} {
      lappend pads [lindex $loads 0]
      set net [[[lindex $loads 0] findITerm X] getNet]
    } else {
      break
    }
  }
  set means [clock_means]
  puts "Clock mean arrival: [format_means $means $target] on the extracted wires"
  if {[llength [lsort -unique [lmap load $loads {[$load getMaster] getName}]]] != 1} {
    set ::clock_mean_corners $held
    return $means
  }
  set root_original [[[lindex $loads 0] getMaster] getName]
  set family [regsub {_[0-9]+$} $root_original {}]
  set pad [lindex $pads end]
  set pad_original [expr {$pad eq "" ? "" : [[$pad getMaster] getName]}]
  set best [list $pad_original $root_original $means]
  foreach pad_cell [expr {$pad eq "" ? {{}} : $::clock_pad_cells}] {
    if {$pad ne ""} {
      $pad swapMaster [[ord::get_db] findMaster $pad_cell]
    }
    foreach size $::clock_trim_sizes {
      set master [[ord::get_db] findMaster ${family}_$size]
      if {$master eq "NULL"} {
        continue
      }
      foreach load $loads {
        $load swapMaster $master
      }
      set next [clock_means]
      if {[clock_miss $next $target] < [clock_miss [lindex $best 2] $target]} {
        set best [list $pad_cell ${family}_$size $next]
      }
    }
  }
  lassign $best pad_cell root_cell

  # Take the last pad out where no master comes near enough, and route its net anew
  # Both corners then move by the pad's delay, which is about twice as large at the
  # slow corner as at the fast one.
  if {$pad ne "" && [clock_miss [lindex $best 2] $target] > $::clock_mean_limit} {
    set input_net [[$pad findITerm A] getNet]
    remove_clock_pad $pad
    foreach size $::clock_trim_sizes {
      set master [[ord::get_db] findMaster ${family}_$size]
      if {$master eq "NULL"} {
        continue
      }
      foreach load $loads {
        $load swapMaster $master
      }
      set next [clock_means]
      if {[clock_miss $next $target] < [clock_miss [lindex $best 2] $target]} {
        set best [list none ${family}_$size $next]
      }
    }
    lassign $best pad_cell root_cell
    if {$pad_cell ne "none"} {
      set pad [insert_clock_pad $pad_cell]
    } else {
      set pad ""
      if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
      }
    }
  }
  if {$pad ne ""} {
    $pad swapMaster [[ord::get_db] findMaster $pad_cell]
  }
  foreach load $loads {
    $load swapMaster [[ord::get_db] findMaster $root_cell]
  }
  set means [clock_means]
  puts [format "Clock mean arrival: %s with the last pad as %s and the tree's first cells as %s" \
    [format_means $means $target] [expr {$pad eq "" ? "none" : $pad_cell}] $root_cell]
  if {[clock_miss $means $target] > $::clock_mean_limit} {
    puts [format "Error: the mean clock arrival misses its target by %.3f ns, more than %.3f ns" \
      [clock_miss $means $target] $::clock_mean_limit]
    exit 1
  }
  set ::clock_mean_corners $held
  return $means
}
