# Spare cluster coverage

set block [ord::get_db_block]
set radius [ord::microns_to_dbu $spare_radius]

# Take each cluster's centre from the box of its placed cells
set cluster_boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $cluster_boxes $cluster]} {
    lassign [dict get $cluster_boxes $cluster] x1 y1 x2 y2
    dict set cluster_boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set centres {}
dict for {cluster box} $cluster_boxes {
  lassign $box x1 y1 x2 y2
  lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Measure each register's distance to its nearest cluster
set far 0
set farthest 0.0
set count 0
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $radius} {
    incr far
    puts [format "Spare coverage: %s at %.1f %.1f um has no cluster within %s um" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $spare_radius]
  }
  if {$nearest ne ""} {
    set farthest [expr {max($farthest, $nearest)}]
  }
  incr count
}
puts [format "Spare coverage: %d registers, %d clusters, nearest cluster at most %.1f um away" \
  $count [dict size $cluster_boxes] [ord::dbu_to_microns [expr {round($farthest)}]]]
if {$far > 0} {
  puts "Error: $far registers have no spare cluster within $spare_radius um"
  exit 1
}
