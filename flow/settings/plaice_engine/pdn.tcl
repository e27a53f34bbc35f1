# TopMetal1 straps and supply pins
# The pitch divides the engine's width plus one channel, so the top's straps can lie over them.
set tm1_width 4.0
set tm1_pitch 72.5
set tm1_offset 20.0

# Metal5 across the SRAMs' Metal4 supply pins
set m5_sram_width 2.0
set m5_sram_spacing 2.0
set m5_sram_pitch 15.0
set m5_sram_offset 3.0
