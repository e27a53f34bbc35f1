# Routing layers: signals up to TopMetal1 over the spine, TopMetal2 carries only the supply
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Repair on global routing
set grt_setup_margin 0.03

# Antennas, and a diode beside every engine pin before global routing
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 2

# Detailed routing
set droute_iterations 64

# ECO: the blocks' clock trunk against the top's own tree, measured on extracted parasitics
set eco_clock_balance 1
