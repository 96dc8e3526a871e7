# Cell switch pin edges

set block [ord::get_db_block]

# Put each beam's modem pins on the outer edge beside its partition
foreach beam {0 1 2 3} {
  set net [[$block findBTerm "dmd${beam}_valid"] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $partition_masters} {
      set box [[$iterm getInst] getBBox]
    }
  }
  set edge [expr {$beam < 2 ? "top" : "bottom"}]
  set span [format "%.2f-%.2f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  set_io_pin_constraint -pin_names [ports_matching [list "dmd${beam}_*" "mod${beam}_*"]] -region $edge:$span
}

# Bring the clocks, resets, register port and scan in at the southwest corner
set_io_pin_constraint -pin_names [ports_matching $corner_ports] -region left:0-$corner_pin_span

# Fix every pin at its frozen position
if {[info exists frozen_pins]} {
  source $flow_dir/$level/$frozen_pins
}
