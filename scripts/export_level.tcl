# Level netlist and parasitics for flat timing

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
set export_dir $::env(EXPORT_DIR)
file mkdir $export_dir

# Take the latest stage of the level
set stage ""
foreach candidate {final 9_eco 8_detail_route 7_route 6_clock 5_detail 4_global} {
  if {[file exists $layout_dir/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  stop "no layout database of $level in $layout_dir"
}
set tree [expr {$stage ni {5_detail 4_global}}]
puts "Export: $level from $layout_dir/$stage.odb, clock tree [expr {$tree ? "built" : "not built"}]"
read_stage $stage {slow fast}

# Write the netlist of the stage
set netlist $export_dir/$level.v
write_verilog $netlist

# Copy the extracted wires, or estimate them on clocks as the stage has them
#
# The copy keeps the export whole while the flow writes the stage again.
set parasitics [dict create]
if {[file exists $layout_dir/$stage.spef]} {
  set wires extracted
  file copy -force $layout_dir/$stage.spef $export_dir/$level.spef
  dict set parasitics slow $export_dir/$level.spef
  dict set parasitics fast $export_dir/$level.spef
} else {
  set ::clock_tree_built $tree
  read_constraints $::env(SDC)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  set source placement
  if {[file exists $layout_dir/$stage.guide]} {
    read_guides $layout_dir/$stage.guide
    set source global_routing
  }
  set wires "estimated from [string map {_ " "} $source]"
  estimate_parasitics -$source -spef_file $export_dir/$level.spef
  dict set parasitics slow $export_dir/${level}_slow.spef
  dict set parasitics fast $export_dir/${level}_fast.spef
}
puts "Export: $level wires $wires"

# Record what was written
set channel [open $export_dir/$level.tcl w]
puts $channel "# Written by scripts/export_level.tcl from $layout_dir/$stage.odb"
foreach {key value} [list stage $stage netlist $netlist parasitics $parasitics wires $wires tree $tree] {
  puts $channel [list set ::exported($level,$key) $value]
}
close $channel
puts "Export: saved $export_dir/$level.tcl"
