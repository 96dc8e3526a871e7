# Scan flip-flop swap

source [file join [file dirname [info script]] load.tcl]
read_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "Error: no scan_en net"
  exit 1
}

# Replace each flip-flop by its scan twin on the same nets
#
# Swap before the power grid, since scan replacement on this kit has crashed
# once the grid was built. The scan data pins stay open until the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $name]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $name]] $inst_name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm $scan_enable_pin] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flip-flops for scan flip-flops"

report_stage_area 2_scan
write_stage 2_scan
