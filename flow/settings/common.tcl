# Kit and corners shared by every level and stage

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LEF views
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_dir $kit_root/sg13g2_sram

# Corners: slow for setup, fast for hold
set corners {slow fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
foreach corner $corners {
  set cell_lib($corner) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib
}

# Cells
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set lockup_cell sg13g2_dllrq_1
set scan_out_buffer sg13g2_buf_1
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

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
set cell_lib(typ) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAMs behind the wrappers in rtl/common
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
