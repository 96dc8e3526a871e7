# Bad clock database: one SRAM clock pin detached

source [file join [file dirname [info script]] .. .. flow load.tcl]
set stage $::env(STAGE)
set output $::env(CASE_DATABASE)
read_stage $stage

# Take the egress SRAM's clock pin off its net
set sram [find_macro $bank_master $egress_buffer_pattern]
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
