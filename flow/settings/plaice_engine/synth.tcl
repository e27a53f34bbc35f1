# Engine partition, hardened once and placed four times at the top
set top_module plaice_engine
set clock_period_ps 8695
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set blackbox_modules {}
set block_masters {}
set blackbox_parameters {}
