# Engine settings with deliberate faults for the floorplan check's own test
set top_module plaice_engine
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set target_utilisation 0.70
set macro_halo 10.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
