name,figure,value
plaice_engine,bench_decode_cycles,14913
plaice_engine,bench_pool_kbps,54489
plaice_engine,bench_window_cycles,43764
plaice_engine,bench_window_end_ns,531147
plaice_engine,bench_window_start_ns,150576
plaice_engine,cell_area_um2,625277
plaice_engine,core_area_um2,1.79517e+06
plaice_engine,die_area_um2,1.81856e+06
plaice_engine,excepted_endpoints,36
plaice_engine,exceptions,12
plaice_engine,hold_slack_ns,0.050398
plaice_engine,period_ns,8.695
plaice_engine,power_mw,51.2782
plaice_engine,setup_slack_ns,0.409482
plaice_engine,synth_cells,36838
plaice_engine,timed_endpoints,34026
plaice_engine,wire_length_um,2.04812e+06
plaice_top,bench_decode_cycles,14913
plaice_top,bench_pool_kbps,54489
plaice_top,bench_window_cycles,43764
plaice_top,bench_window_end_ns,531147
plaice_top,bench_window_start_ns,150576
plaice_top,cell_area_um2,565632
plaice_top,core_area_um2,1.01001e+07
plaice_top,die_area_um2,1.01296e+07
plaice_top,excepted_endpoints,2882
plaice_top,exceptions,24
plaice_top,hold_slack_ns,0.031487
plaice_top,max_delays_ns,8.695
plaice_top,period_ns,8.695
plaice_top,power_mw,235.278
plaice_top,setup_slack_ns,0.215718
plaice_top,synth_cells,20667
plaice_top,timed_endpoints,42336
plaice_top,wire_length_um,2.77304e+06
