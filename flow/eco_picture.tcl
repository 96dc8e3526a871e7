# Picture of the ECO's changed nets

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] $::env(LEVEL)/settings.tcl]
set layout_dir $::env(LAYOUT_DIR)

# Read the ECO's routing DEF, which holds the wires of the changed nets alone, as this
# viewer can only show every net
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_lef_dir/$master.lef
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  foreach partition $partition_masters {
    read_lef $::env(PARTITION_VIEWS)/$partition.lef
  }
}
read_def $layout_dir/2_route.def
set block [ord::get_db_block]

# Frame the changed nets with a margin
set channel [open $layout_dir/changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set x1 ""
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [ord::microns_to_dbu 20]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  ord::dbu_to_microns $value
}]
set picture $layout_dir/$::env(LEVEL)_eco.png
save_image -area $area -width 1400 $picture
puts "Saved $picture"
