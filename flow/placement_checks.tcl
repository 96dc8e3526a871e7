# Placement checks

# Stop on unconstrained endpoints and other holes in the constraints
set failures 0
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_report [string trim $setup_report]
if {$setup_report ne ""} {
  puts $setup_report
  puts "Error: check_setup is not clean"
  incr failures
}

# Stop on a macro that is unplaced, off the core, off the grid, turned or overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Error: macro $name is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "Error: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getOrient] ni $macro_orientations} {
    puts "Error: macro $name is turned to [$inst getOrient]"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Error: macros $name and [$other getName] overlap"
      incr failures
    }
  }
}

# Stop on a supply pin that is not on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        incr failures
      }
    }
  }
}

# Keep a failed placement apart from the stage's database, for diagnosis only
if {$failures > 0} {
  write_db $layout_dir/4_global_failed.odb
  puts "Error: global placement has $failures failed checks"
  exit 1
}
puts "Global placement checks passed"
