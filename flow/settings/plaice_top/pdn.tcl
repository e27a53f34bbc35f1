# TopMetal2 straps over the engines' TopMetal1 straps, at their pitch
set tm1_pitch 72.5
set tm2_width 4.0

# TopMetal1 bars along the north and south edges, one pair at each
set bar_width 20.0
set bar_spacing 5.0
set bar_offset 2.0

# Metal5 across the SRAMs' Metal4 supply pins
set m5_sram_width 2.0
set m5_sram_spacing 2.0
set m5_sram_pitch 15.0
set m5_sram_offset 3.0
set m5_sram_via_columns 3

# Supply taps, as fractions along each edge's straps of one net
set tap_fractions {0.1 0.5 0.9}
set tap_length 10.0
