# IHP SG13G2 kit settings

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Take the technology and cell views of the flow's platform, because sign-off reads
# the layout with these and their via rules differ from the kit's own copies.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef_dir $kit_dir/sg13g2_sram/lef
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Liberty corners
set cell_libraries {
  slow sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_library_suffix {
  slow _slow_1p08V_125C.lib
  typ  _typ_1p20V_25C.lib
  fast _fast_1p32V_m55C.lib
}

# Rows and tracks
#
# The platform's tracks miss the cell pins. Metal1 to Metal5 take the site
# width (0.48 um) in x and a ninth of the row (0.42 um) in y, so that both
# orientations of a partition stay on the top's tracks.
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_x_pitch 0.48
set track_y_pitch 0.42
set thin_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set thick_tracks {
  TopMetal1 1.46 2.28
  TopMetal2 2.0 4.0
}

# Cells kept out of repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_decap_* sg13g2_antennanp}

# Scan twin of each flip-flop
set scan_flops {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE

# SRAM clock and read data pins
set sram_clock_pin A_CLK
set sram_data_pins A_DOUT*
set small_sram_masters {RM_IHPSG13_1P_256x16_*}

# Cells that a chain or a clock passes through
set buffer_cells {sg13g2_buf_* sg13g2_dlygate*}
set inverter_cells {sg13g2_inv_*}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_output_pin GCLK
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set buffer_cell sg13g2_buf_4

# Antenna diode and fill cells
#
# Decap cells break the kit's rule M1.b, so the rows are filled with plain
# fill cells alone.
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction rules of the kit
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
