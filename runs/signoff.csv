name,figure,value
cwb,bench_codeword_cycles,1013
cwb,bench_idle_end_ns,17871
cwb,bench_idle_start_ns,15919
cwb,bench_load_end_ns,13760
cwb,bench_load_start_ns,1897
cwb,cell_area_um2,9781.82
cwb,core_area_um2,33768.2
cwb,die_area_um2,35093
cwb,excepted_endpoints,120
cwb,exceptions,27
cwb,hold_slack_ns,0.009979
cwb,max_delays_ns,19.3672
cwb,period_ns,0.976562
cwb,power_mw,77.9993
cwb,setup_slack_ns,0.050557
cwb,synth_cells,59591
cwb,timed_endpoints,72486
cwb,wire_length_um,419389
