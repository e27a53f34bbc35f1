# Top level: frame logic, register block, TAP and six SRAMs around four hardened engines
set top_module plaice_top
set clock_period_ps 8695
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set blackbox_modules {plaice_engine}
set block_masters {plaice_engine}
set blackbox_parameters {WINDOW}
