name,figure,value
plaice_engine,bench_decode_cycles,14913
plaice_engine,bench_pool_kbps,54489
plaice_engine,bench_window_cycles,43764
plaice_engine,bench_window_end_ns,531104
plaice_engine,bench_window_start_ns,150532
plaice_engine,cell_area_um2,643219
plaice_engine,core_area_um2,1.79517e+06
plaice_engine,die_area_um2,1.81856e+06
plaice_engine,excepted_endpoints,36
plaice_engine,exceptions,12
plaice_engine,hold_slack_ns,0.051639
plaice_engine,period_ns,8.695
plaice_engine,power_mw,58.8319
plaice_engine,setup_slack_ns,0.327649
plaice_engine,synth_cells,37125
plaice_engine,timed_endpoints,33978
plaice_engine,wire_length_um,2.04428e+06
