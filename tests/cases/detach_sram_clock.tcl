# Bad clock database: one SRAM clock pin detached

source [file join [file dirname [info script]] .. .. flow load.tcl]
set stage $::env(STAGE)
set output $::env(CASE_DATABASE)
read_stage $stage

# Take the egress SRAM's clock pin off its net
#
# Where the buffer is a pair of macros, as in the 144 MHz derivative, the first by name
# is taken, which is the one that the case's failure text names.
set found [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set path [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq $bank_master && [string match $egress_buffer_pattern $path]} {
    dict set found $path $inst
  }
}
if {[dict size $found] == 0} {
  puts "Error: no instance of $bank_master matches $egress_buffer_pattern"
  exit 1
}
set sram [dict get $found [lindex [lsort [dict keys $found]] 0]]
set clock_pin [$sram findITerm A_CLK]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
  puts "Error: [$sram getName] has no connected A_CLK pin"
  exit 1
}
puts "Case: detaching [$sram getName]/A_CLK from [[$clock_pin getNet] getName]"
$clock_pin disconnect

# Save the copy, leaving the flow's database as it was
file mkdir [file dirname $output]
write_db $output
puts "Case: saved $output"
