# Layout picture

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] $::env(LEVEL)/settings.tcl]
set layout_dir $::env(LAYOUT_DIR)

# Read the placed design as DEF, which this viewer can open
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_lef_dir/$master.lef
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  foreach partition $partition_masters {
    read_lef $::env(PARTITION_VIEWS)/$partition.lef
  }
}
read_def $layout_dir/5_detail.def

# Draw the whole die
save_image -width 2000 $layout_dir/$::env(LEVEL).png
puts "Saved $layout_dir/$::env(LEVEL).png"
