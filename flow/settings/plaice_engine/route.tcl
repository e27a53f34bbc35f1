# Routing layers: signals stay on Metal2 to Metal5, TopMetal1 carries the supply
set min_routing_layer Metal2
set max_routing_layer Metal5
# Metal2 is crowded by pin access, so global routing leaves most of it to the detailed router.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Repair on global routing
set grt_setup_margin 0.15

# The ECO repairs setup up to release 2.0's floor of 0.15 ns as well as any miss
set eco_setup_floor 0.15

# Antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# An antenna cell on an SRAM input's net counts as beside the pin within this distance (um). Rows end 10 um
# from a macro, so a cell placed at a pin is legalised at least that far from it.
set sram_antenna_reach 40.0
set antenna_rounds 2

# Detailed routing
set droute_iterations 64
