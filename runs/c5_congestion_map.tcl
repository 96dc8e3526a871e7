# Congestion map of a placed partition

# Read the clock tree stage
source flow/kit.tcl
source flow/beam_port/settings.tcl
source flow/beam_port/settings_144.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_def $::env(LAYOUT_DIR)/6_clock.def
set block [ord::get_db_block]

# Mark each gcell of the congestion report with an obstruction on TopMetal2
#
# The partition has no TopMetal2 shapes, so the marks keep a colour of their own.
set mark_layer [[ord::get_db_tech] findLayer TopMetal2]
set report [open $::env(REPORT)]
set marked 0
foreach line [split [read $report] "\n"] {
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    odb::dbObstruction_create $block $mark_layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
    incr marked
  }
}
close $report
puts "Marked $marked gcells"

# Draw the whole partition without its nets
save_image -width 1000 -display_option [list Nets/Signal false] -display_option [list Nets/Clock false] \
  -display_option [list Nets/Power false] -display_option [list Nets/Ground false] $::env(PICTURE)
puts "Saved $::env(PICTURE)"
