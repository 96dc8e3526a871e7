# Abstract and timing views of a routed level, one view a session

source [file join [file dirname [info script]] load.tcl]
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Write the abstract from the routed partition
if {$view eq "abstract"} {
  read_db $layout_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "Saved $view_dir/$level.lef"
  exit 0
}

# Load one corner alone, since a session with several gives the fast view slow clock-to-output times
read_libraries $view
read_db $layout_dir/final.odb

# Time the ports without the driving cells, which name the slow library and count into every arc
set sdc_text [read [set channel [open $::env(SDC)]]]
close $channel
set view_sdc $view_dir/${level}_$view.sdc
set channel [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# Time the extracted wires of the routed partition
read_spef $layout_dir/final.spef
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
puts "Saved $view_dir/${level}_$view.lib"
