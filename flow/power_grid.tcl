# Power grid stage

source [file join [file dirname [info script]] load.tcl]
read_stage 2_scan

# Join the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source $flow_dir/$level/grid.tcl
pdngen

# Check that every macro reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_grid
