# Synthesis of one level

# Read the arguments
set top ""
set out ""
set sdc ""
set threads 4
set blackboxes {}
set resets {}
set block_libs {}
set macros {}
set files {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top      { set argv [lassign $argv top] }
    -out      { set argv [lassign $argv out] }
    -sdc      { set argv [lassign $argv sdc] }
    -threads  { set argv [lassign $argv threads] }
    -blackbox { set argv [lassign $argv module]; lappend blackboxes $module }
    -reset    { set argv [lassign $argv port]; lappend resets $port }
    -lib      { set argv [lassign $argv lib]; lappend block_libs $lib }
    -macro    { set argv [lassign $argv master]; lappend macros $master }
    default   { lappend files $word }
  }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $files]} {
  error "usage: gatesyn tools/synth.tcl -top T -out DIR -sdc FILE \[-threads N\] \[-reset PORT\] \[-blackbox M\] \[-lib BLOCK.lib\] \[-macro SRAM\] FILES.."
}
file mkdir $out
puts "synth: $top from [llength $files] files into $out"

# Read the slow corner, standard cells first since they set the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $block_libs {
  puts "synth: block view $lib"
  read_liberty $lib
}
if {![llength $macros]} {
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
}
foreach master $macros {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Read the technology for wire estimates
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macros {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

set_thread_count $threads

# Charge no clock tree to port paths
# The port budgets count from the mean clock arrival at the registers, not from the clock pin.
set_layout_estimate -figures {latency 0}

# Bar cells that logic must not use
# Scan flops, lockup latches and hold delay cells belong to the layout flow.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_lgcp_*
  sg13g2_sdf*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source
# The three copies of each critical register must stay three flip-flops for the majority vote.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# Read the design
set rtl_options [list -top $top -ignore_assertions]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates, also those whose enable is constant
set gates [get_cells -quiet -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# Count cells with and without buffers and ties
# Every line of the usage report must be understood, and the cells must add up to its total.
set counts [dict create cells 0 area 0.0 buffers 0 buffer_area 0.0 ties 0 registers 0 macros 0 macro_area 0.0]
set total_cells -1
set total_area 0.0
set usage [open $out/cell_usage.txt]
while {[gets $usage line] >= 0} {
  if {[string trim $line] eq "" || [regexp {^=== \S+ ===$} $line]} continue
  if {[regexp {^\s+\d+\s+-\s+port( bits|s)$} $line]} continue
  if {[regexp {^\s+Chip area for module|^\s+of which used for sequential} $line]} continue
  if {[scan $line " %d %f %s %s" count area cell extra] != 3} {
    error "synth: unread line in $out/cell_usage.txt: $line"
  }
  if {$cell eq "cells"} {
    set total_cells $count
    set total_area $area
    continue
  }
  dict incr counts cells $count
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[string match sg13g2_buf_* $cell]} {
    dict incr counts buffers $count
    dict set counts buffer_area [expr {[dict get $counts buffer_area] + $area}]
  } elseif {$cell in {sg13g2_tiehi sg13g2_tielo}} {
    dict incr counts ties $count
  } elseif {[string match sg13g2_df* $cell]} {
    dict incr counts registers $count
  } elseif {![string match sg13g2_* $cell]} {
    dict incr counts macros $count
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  }
}
close $usage
if {$total_cells <= 0 || $total_cells != [dict get $counts cells]} {
  error "synth: [dict get $counts cells] cells listed against a total of $total_cells in $out/cell_usage.txt"
}
if {abs($total_area - [dict get $counts area]) > 1.0} {
  error "synth: [dict get $counts area] um2 listed against a total of $total_area in $out/cell_usage.txt"
}

# Write the counts
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/cell_counts.txt w]
puts $report "level                   $top"
puts $report "cells                   [dict get $counts cells]"
puts $report "cells_without_buf_tie   $logic"
puts $report "buffers                 [dict get $counts buffers]"
puts $report "ties                    [dict get $counts ties]"
puts $report "registers               [dict get $counts registers]"
puts $report "macros                  [dict get $counts macros]"
puts $report [format "area_um2                %.1f" [dict get $counts area]]
puts $report [format "buffer_area_um2         %.1f" [dict get $counts buffer_area]]
puts $report [format "standard_cell_area_um2  %.1f" [expr {[dict get $counts area] - [dict get $counts macro_area]}]]
puts $report [format "macro_area_um2          %.1f" [dict get $counts macro_area]]
close $report
puts "synth: [dict get $counts cells] cells, $logic without buffers and ties, area [format %.1f [dict get $counts area]] um2"
