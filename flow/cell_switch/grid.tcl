# Cell switch power grid

# Rails, upright TopMetal1 and level TopMetal2 straps, with the supply pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
set partition_grid_orientations {}
foreach orientation [dict values $partition_orientations] {
  if {$orientation ni $partition_grid_orientations} {
    lappend partition_grid_orientations $orientation
  }
}
define_pdn_grid -name partition -macro -cells $partition_masters -orient $partition_grid_orientations -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the plan SRAMs' Metal4 supply pins with Metal5 straps, joined to TopMetal1
define_pdn_grid -name sram -macro -cells $macro_masters -orient $macro_orientations \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
