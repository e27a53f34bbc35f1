# Routing layers: signals and clocks on Metal2 to Metal5. The router's TopMetal1 wires of run G8 left
# 8,190 slivers under the 1.64 um width rule where they met their vias, so TopMetal1 and TopMetal2 carry
# only the supply.
set min_routing_layer Metal2
set max_routing_layer Metal5
# The engine's adjustments. They overflowed 3,009 times while release 2.0's register block filled the 60 um
# channel west of the south-west engine. Global placement keeps out of that channel since run P2
# (flow/floorplan_top.tcl), and run P3's placement then routed globally with no overflow at these figures,
# with Metal2 at 34% of its reduced capacity. The 0.3, 0.4, 0.1 and 0.1 of run P3 crowded Metal2, and its
# detailed routing took 3,737 s.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Repair on global routing
set grt_setup_margin 0.15

# The ECO repairs setup up to release 2.0's floor of 0.15 ns as well as any miss
set eco_setup_floor 0.15

# Antennas, and diodes beside the engines' and SRAMs' pins
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# An antenna cell on an SRAM input's net counts as beside the pin within this distance (um). Rows end 10 um
# from a macro, so a cell placed at a pin is legalised at least that far from it.
set sram_antenna_reach 40.0
# The route stage leaves antennas to the ECO, whose first edit repairs them with its own (settings of the eco
# stage). On run P3 the route stage's two antenna passes took 4,536 s, and the ECO's six edits routed again
# after it all the same.
set antenna_rounds 0

# Detailed routing
set droute_iterations 64

# Vias of different nets in line at the kit's least cut spacing of 0.22 um are legal, but the kit's Magic
# input rules close gaps of up to 0.22 um between cuts, so sign-off's LVS extracts such a pair as one
# contact and reports a short (run P5, at two inputs of one sg13g2_nor3_1). The router keeps them 0.23 um
# apart.
set cut_spacing {Via1 0.23 Via2 0.23 Via3 0.23 Via4 0.23}

# ECO: the blocks' clock trunk against the top's own tree, measured on extracted parasitics
set eco_clock_balance 1

# ECO end: a buffer beside each SRAM input pin, then rounds that repair on fresh parasitics until a check passes
set sram_pin_buffer sg13g2_buf_2
set eco_final_rounds 3
# Capacitance margin of the final rounds. The 10% of the earlier rounds left four pins up to 37 fF over
# 300 fF on run G9, whose estimate it put under the limit.
set eco_final_cap_margin 30
