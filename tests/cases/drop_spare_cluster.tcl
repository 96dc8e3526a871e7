# Bad spare clusters: the only cluster near some register removed

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_stage $::env(STAGE)
set block [ord::get_db_block]
set radius [ord::microns_to_dbu $spare_radius]

# Collect each cluster's cells and centre
set cluster_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend cluster_cells $cluster $inst
  }
}
set centres [dict create]
dict for {cluster cells} $cluster_cells {
  set xs {}
  set ys {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  dict set centres $cluster [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
    [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# Find a register that only one cluster covers
set dropped ""
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  dict for {cluster centre} $centres {
    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $radius} {
      lappend near $cluster
    }
  }
  if {[llength $near] == 1} {
    set dropped [lindex $near 0]
    puts "Case: [$inst getName] has cluster $dropped alone within $spare_radius um"
    break
  }
}
if {$dropped eq ""} {
  puts "Error: every register has two clusters within $spare_radius um, so no single cluster can be dropped"
  exit 1
}

# Remove the cluster, free of its dont-touch, and check the coverage, which must fail
foreach inst [dict get $cluster_cells $dropped] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst [dict get $cluster_cells $dropped] {
  odb::dbInst_destroy $inst
}
puts "Case: removed the [llength [dict get $cluster_cells $dropped]] cells of spare cluster $dropped"
source [file join $flow_dir spare_coverage.tcl]
