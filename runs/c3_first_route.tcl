# First global route of a partition layout

# Open the clock tree stage
source flow/load.tcl
read_stage 6_clock {slow}

# Route once, as the global routing stage does before any repair
set ::scan_en_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
global_route -allow_congestion -verbose -congestion_report_file $output_dir/first_congestion.rpt
write_guides $output_dir/first.guide

# Count the nets whose guides run across a vertical cut through the channel
#
# The cut defaults to the hot spot of runs bp22 and bp23, x = 820.8 um between the
# top edge of IB1 and the bottom edge of ES.
set cut_x 820.8
set cut_bottom 599.6
set cut_top 661.5
if {[info exists ::env(CUT)]} {
  lassign $::env(CUT) cut_x cut_bottom cut_top
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set guides [open $output_dir/first.guide]
set crossing [dict create]
set net ""
while {[gets $guides line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 1 && $fields ni {( )}} {
    set net [lindex $fields 0]
  } elseif {[llength $fields] == 5} {
    lassign $fields x0 y0 x1 y1 layer
    set x0 [expr {$x0 / double($dbu)}]
    set y0 [expr {$y0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]
    set y1 [expr {$y1 / double($dbu)}]
    if {$x0 < $cut_x && $cut_x < $x1 && $y1 > $cut_bottom && $y0 < $cut_top && $x1 - $x0 > 7.3} {
      dict lappend crossing $net $layer
    }
  }
}
close $guides

# Report the count by layer and the clock nets among them
set layers [dict create]
set clocks 0
dict for {net used} $crossing {
  foreach layer [lsort -unique $used] {
    dict incr layers $layer
  }
  if {[string match clknet* $net]} {
    incr clocks
  }
}
puts [format "Channel cut at x = %.1f um, y = %.1f to %.1f um: %d nets, %s, %d clock nets" \
  $cut_x $cut_bottom $cut_top [dict size $crossing] [join [lmap {layer count} [lsort -stride 2 $layers] {string cat "$count on $layer"}] ", "] $clocks]
