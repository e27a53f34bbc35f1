# Outline
# The spine's height follows from the top's cells and SRAMs at the utilisation target.
set level_kind top
set target_utilisation 0.55
set cell_growth 1.0
set margin_west 60.0
set margin_east 40.0
set margin_north 60.0
set margin_south 60.0
set channel 40.0
set min_band 60.0

# Spine SRAMs
set queue_master RM_IHPSG13_1P_512x64_c2_bm_bist
set load_port_centre 0.47
set north_row_end RM_IHPSG13_1P_512x16_c2_bm_bist
set south_row_end RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_gap 40.0
set macro_halo 10.0

# Ports, as fractions of each edge from its south or west end
# The scan pins fill the channel between engines 2 and 3, at x 1,760 to 1,800 um of 3,540.
set pin_layer_vertical {Metal4 Metal2}
set pin_layer_horizontal Metal3
set pin_distance 0.8
# core_clk and core_rst_n sit in the north margin, which holds no rows, so their pins keep clear of the rails' vias
set fixed_pins {
  {core_clk left 0.990}
}
set pin_groups {
  {reset    left   0.993 0.996 {^core_rst_n$}}
  {ingress  left   0.420 0.580 {^in_}}
  {output   right  0.420 0.580 {^out_}}
  {register bottom 0.003 0.120 {^(host_|reg_|tck$|trst_n$|tap_)}}
  {scan     bottom 0.4975 0.5080 {^scan_}}
}

# Release 2.0 keeps release 1.2's outline (signoff/start), so the height is that outline's and no longer
# follows the utilisation
set outline_height 2861.46
