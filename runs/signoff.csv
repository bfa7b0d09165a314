name,figure,value
cabac_engine,bench_cycles,16207
cabac_engine,bench_mixed_bins_per_engine_cycle,0.8344
cabac_engine,bench_window_end_ns,39493.1
cabac_engine,bench_window_start_ns,20125.6
cabac_engine,cell_area_um2,7312.88
cabac_engine,core_area_um2,19129
cabac_engine,die_area_um2,19697.2
cabac_engine,excepted_endpoints,0
cabac_engine,exceptions,4
cabac_engine,hold_slack_ns,0.005828
cabac_engine,period_ns,1.25
cabac_engine,power_mw,20.2993
cabac_engine,setup_slack_ns,0.048597
cabac_engine,synth_cells,39213
cabac_engine,timed_endpoints,39956
cabac_engine,wire_length_um,291660
cabac_top,bench_cycles,16207
cabac_top,bench_mixed_bins_per_engine_cycle,0.8344
cabac_top,bench_window_end_ns,39493.1
cabac_top,bench_window_start_ns,20125.6
cabac_top,cell_area_um2,7803.14
cabac_top,core_area_um2,146896
cabac_top,die_area_um2,155823
cabac_top,excepted_endpoints,8
cabac_top,exceptions,6
cabac_top,hold_slack_ns,0.008531
cabac_top,max_delays_ns,0.625
cabac_top,period_ns,1.25
cabac_top,power_mw,125.589
cabac_top,setup_slack_ns,0.021277
cabac_top,synth_cells,36220
cabac_top,timed_endpoints,48370
cabac_top,wire_length_um,780353
