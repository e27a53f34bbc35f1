# Kit and corners shared by every level and stage

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Views as sign-off reads them: the flow platform's technology LEF, cells and Liberty
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set layer_map $platform_dir/sg13g2.map
set layer_tech $platform_dir/sg13g2.lyt
set sram_dir $kit_root/sg13g2_sram

# Corners: slow for setup, fast for hold
set corners {slow fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
foreach corner $corners {
  set cell_lib($corner) $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
}

# Cells
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set lockup_cell sg13g2_dllrq_1
set scan_out_buffer sg13g2_buf_1

# Fill, widest first: decap wherever four sites or more are free, so that the supply gains its capacitance, and
# plain fill in the narrower gaps
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Only the scan-enabled clock gate may be used, and dfrbp_2 has no scan twin
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Routing grid
# The platform's tracks miss the cell grid, so Metal1 to Metal5 take the site pitches.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Typical corner, for the hardened blocks' views only
set corner_suffix(typ) typ_1p20V_25C
set sram_suffix(typ) typ_1p20V_25C
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAMs behind the wrappers in rtl/common
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
# Sign-off takes an SRAM's Liberty and GDS from the platform where it ships them, else from the kit. The
# platform's Liberty gives the read data's max_capacitance in farads on a pF scale, so the flow reads a copy
# mended to the kit's 0.064 pF (build/kit, made by the Makefile), as sign-off does.
set platform_srams {RM_IHPSG13_1P_512x64_c2_bm_bist}

# Extraction as sign-off does it: the kit's nominal rules, capacitance scaled by 1.12 at slow and 0.88 at fast
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale(slow) 1.12
set rc_scale(typ) 1.0
set rc_scale(fast) 0.88

# Every switching port meets a buffer of its own
set port_buffer sg13g2_buf_2
