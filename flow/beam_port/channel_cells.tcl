# Registers in the SRAM pair channels

# Place each bank's capture or read buffer registers under the two macros' data pins
#
# A 256x64 read leaves about 0.7 ns at 6.944 ns for the select and the register's setup,
# and global placement pulled the registers toward their loads, up to 400 um from the
# pins. Each bit's registers stand over that bit's A_DOUT pins, on two rows by the pins'
# order, and the select register over the control pins, so that the selects fall between
# the pins and the registers. The registers are fixed for the rest of the flow.
set block [ord::get_db_block]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
}

foreach {name patterns} $pair_channel_cells {
  set lower [find_macro $bank_master [set ${name}_lower_pattern]]
  set upper [find_macro $bank_master [set ${name}_upper_pattern]]

  # Find the channel's rows
  set channel_rows {}
  foreach y [lsort -integer [dict keys $rows_by_y]] {
    if {$y >= [[$lower getBBox] yMax] && $y + [ord::microns_to_dbu $row_height] <= [[$upper getBBox] yMin]} {
      lappend channel_rows $y
    }
  }

  # Order the data pins by position
  set pin_x [dict create]
  foreach iterm [$lower getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^A_DOUT\[(\d+)\]$} $pin -> bit]} {
      set box [$iterm getBBox]
      dict set pin_x $bit [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$pin eq $sram_clock_pin} {
      set box [$iterm getBBox]
      set control_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set order [lsort -integer -command {apply {{a b} {upvar pin_x pin_x; expr {[dict get $pin_x $a] - [dict get $pin_x $b]}}}} [dict keys $pin_x]]

  # Find the registers, with as many rows as a bit has entries
  set members {}
  set entries 1
  foreach inst [$block getInsts] {
    set path [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $path]} {
        lappend members $inst
        if {[regexp {g_buffer\[(\d+)\]} $path -> entry]} {
          set entries [expr {max($entries, $entry + 1)}]
        }
        break
      }
    }
  }

  # Place the registers, each centred on its pin where a site allows
  set placed 0
  set middle [expr {[llength $channel_rows] / 2}]
  set site [ord::microns_to_dbu $site_width]
  set core_x [[$block getCoreArea] xMin]
  foreach inst $members {
    set path [string map {\\ ""} [$inst getName]]
    set width [[$inst getMaster] getWidth]
    if {[regexp {_data\[(\d+)\]} $path -> bit]} {
      set entry 0
      regexp {g_buffer\[(\d+)\]} $path -> entry
      set column [expr {[lsearch -exact $order $bit] % 2}]
      set row_index [expr {$middle - $entries + 2 * $entry + $column}]
      set x [expr {[dict get $pin_x $bit] - $width / 2}]
    } else {
      set row_index [expr {$middle - $entries - 1}]
      set x [expr {$control_x - $width / 2}]
    }
    set x [expr {$core_x + (($x - $core_x) / $site) * $site}]
    set y [lindex $channel_rows $row_index]
    $inst setOrient [dict get $rows_by_y $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts [format "Channel of %s: %d registers fixed on %d rows between y %.2f and %.2f um" $name $placed \
    [llength $channel_rows] [ord::dbu_to_microns [lindex $channel_rows 0]] \
    [ord::dbu_to_microns [expr {[lindex $channel_rows end] + [ord::microns_to_dbu $row_height]}]]]
}
