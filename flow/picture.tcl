# Layout picture

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] $::env(LEVEL)/settings.tcl]
if {[info exists ::env(PRODUCT)] && $::env(PRODUCT) ne ""} {
  source [file join [file dirname [info script]] $::env(LEVEL)/settings_$::env(PRODUCT).tcl]
}
set layout_dir $::env(LAYOUT_DIR)

# Read the placed design, or the stage that PICTURE_STAGE names, as DEF, which this
# viewer can open
set stage 5_detail
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set picture $layout_dir/$::env(LEVEL).png
if {$stage ne "5_detail"} {
  set picture $layout_dir/$::env(LEVEL)_$stage.png
}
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
read_def $layout_dir/$stage.def

# Draw the whole die
save_image -width 2000 $picture
puts "Saved $picture"
