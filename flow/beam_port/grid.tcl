# Beam port power grid

# Rails, level Metal5 and upright TopMetal1 straps, with the supply pins on TopMetal1
#
# Metal5 runs parallel to the rails, so the rails reach both strap layers through
# the via stacks at the TopMetal1 crossings. A strap that comes near a rail of the
# other net blocks that rail's stacks (PDN-0179), so each strap is centred between
# two rails.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_level_strap_width -pitch $core_level_strap_pitch \
  -offset $core_level_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps
#
# VDD! runs only over the lowest 39 um of a 512x64 and VDDARRAY! above it, so
# the pitch is kept short enough to land straps on both.
define_pdn_grid -name sram -macro -cells $macro_masters -orient $macro_orientations \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
