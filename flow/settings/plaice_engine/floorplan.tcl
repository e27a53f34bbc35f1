# Outline
set level_kind partition
# The macro row sets the width and the utilisation target the height.
set target_utilisation 0.54
# The target holds on the routed partition. The tree, hold buffers and timing repair added 25% to the
# cell area after scan replacement in run F4, so the core is sized for that growth.
set cell_growth 1.22
set die_margin_x 4.80
set die_margin_y 3.78
set channel 40.0
set min_logic_height 200.0

# Macro row along the north edge, LLR buffer in the middle
set macro_row {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set macro_gap 40.0
set row_end_margin 10.0
set macro_halo 10.0
set pin_band_depth 20.0
set pin_band_density 50

# Ports on the south edge, as fractions of the width from the west end
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_distance 2.0
set fixed_pins {
  {core_clk bottom 0.50}
}
set pin_groups {
  {test   bottom 0.04 0.30 {^(bist_|scan_|rst_n|test_mode)}}
  {load   bottom 0.30 0.64 {^ld_}}
  {drain  bottom 0.66 0.96 {^dr_}}
}

# Release 2.0 keeps release 1.2's outline (signoff/start), so the height is that outline's and no longer
# follows the utilisation
set outline_height 1069.74
