# Port budgets of a partition as a hand-off table
#
# Usage: tclsh scripts/budgets.tcl LEVEL OUTPUT SDC...
#
# Each SDC is read with the constraint commands defined here, which keep the clock period
# and every -max input and output delay by port pattern. The table gives, for each pattern,
# the external delay that the SDC sets and the time left inside the partition, both from
# the mean clock arrival at the registers. A command that is not known here stops the
# script, so that no constraint is passed over.

if {$argc < 3} {
  puts stderr "usage: tclsh scripts/budgets.tcl LEVEL OUTPUT SDC..."
  exit 2
}
lassign $argv level output
set sdc_files [lrange $argv 2 end]

namespace eval budget {
  variable periods {}
  variable rows {}
  variable mode ""
}

# Objects stand for themselves, as lists of names and patterns
proc get_ports {args} { return [list ports [join [lindex $args end]]] }
proc get_clocks {args} { return [list clocks [join [lindex $args end]]] }
proc all_inputs {} { return [list ports "all inputs"] }
proc all_outputs {} { return [list ports "all outputs"] }

proc option_value {arguments name} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} { return "" }
  return [lindex $arguments [expr {$index + 1}]]
}

proc create_clock {args} {
  set name [option_value $args -name]
  set period [option_value $args -period]
  if {$name eq "" || $period eq ""} { error "create_clock without -name or -period: $args" }
  dict set ::budget::periods $name $period
}

# The clock option that the designs' SDCs pass on to the delay commands
proc at_mean_arrival {clock} { return [list -clock $clock] }

proc record_delay {direction arguments} {
  if {"-min" in $arguments} { return }
  if {"-max" ni $arguments} { error "set_${direction}_delay without -max or -min: $arguments" }
  set clock [option_value $arguments -clock]
  set delay [option_value $arguments -max]
  set object [lindex $arguments end]
  if {[lindex $object 0] ne "ports"} { error "set_${direction}_delay on something other than ports: $arguments" }
  if {![dict exists $::budget::periods $clock]} { error "set_${direction}_delay on unknown clock '$clock'" }
  set period [dict get $::budget::periods $clock]
  foreach pattern [lindex $object 1] {
    lappend ::budget::rows [list $::budget::mode $pattern $direction $clock $period \
      [format %.2f $delay] [format %.2f [expr {$period - $delay}]]]
  }
}

proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }

# Commands that set nothing a port budget depends on
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
                 set_clock_groups set_false_path set_max_transition set_max_fanout set_propagated_clock} {
  proc $command {args} {}
}

# The shared procedures of the sign-off SDC are replaced by at_mean_arrival above
rename source tcl_source
proc source {file} {
  if {[file tail $file] eq "sdc.tcl"} { return }
  error "source of $file: only the sign-off procedures may be sourced"
}

foreach sdc $sdc_files {
  set ::budget::mode [regsub {^.*_} [file rootname [file tail $sdc]] {}]
  set ::budget::periods {}
  if {[catch {tcl_source $sdc} message]} {
    puts stderr "budgets: $sdc: $message"
    exit 1
  }
}

if {![llength $::budget::rows]} {
  puts stderr "budgets: no port delay found in $sdc_files"
  exit 1
}

set channel [open $output w]
puts $channel "# Port budgets of $level, written by scripts/budgets.tcl from [join $sdc_files {, }]"
puts $channel "# Times in ns from the mean clock arrival at the registers: the SDC's external delay,"
puts $channel "# and the time left inside the partition (period minus external delay)."
puts $channel "mode,port,direction,clock,period_ns,external_ns,inside_ns"
foreach row $::budget::rows {
  puts $channel [join $row ,]
}
close $channel
puts "budgets: [llength $::budget::rows] port patterns of $level written to $output"
