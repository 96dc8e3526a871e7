# Bad spare flop: its D input taken off the tie net and driven by logic

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_db $::env(BASE_DIR)/final.odb
set block [ord::get_db_block]

# Move the flop's D to the counter bit that the trial change reads
set data [[$block findInst spare_1_flop_0] findITerm D]
set net [$block findNet {u_counters.g_counter[12].value[15]}]
if {$data eq "NULL" || $net eq "NULL"} {
  puts "Error: the layout lacks spare_1_flop_0/D or the counter bit"
  exit 1
}
puts "Case: spare_1_flop_0/D moves from [[$data getNet] getName] to [$net getName]"
[$data getNet] setDoNotTouch 0
$data disconnect
$data connect $net
write_db $layout_dir/final.odb
puts "Saved $layout_dir/final.odb"
