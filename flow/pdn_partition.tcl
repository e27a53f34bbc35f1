# Partition grid: Metal1 rails, TopMetal1 straps as supply pins, Metal5 across the SRAMs

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_sram_width -spacing $m5_sram_spacing \
  -pitch $m5_sram_pitch -offset $m5_sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
