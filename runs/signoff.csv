name,figure,value
cwb,bench_codeword_cycles,1013
cwb,bench_idle_end_ns,17941
cwb,bench_idle_start_ns,15989
cwb,bench_load_end_ns,13831
cwb,bench_load_start_ns,1968
cwb,cell_area_um2,9237.36
cwb,core_area_um2,32034.2
cwb,die_area_um2,33327.3
cwb,excepted_endpoints,182
cwb,exceptions,35
cwb,hold_slack_ns,0.012025
cwb,max_delays_ns,18.0651
cwb,multicycles,3
cwb,period_ns,0.976562
cwb,power_mw,66.5794
cwb,setup_slack_ns,0.048991
cwb,synth_cells,51428
cwb,timed_endpoints,108916
cwb,wire_length_um,446697
cwb_eco,bench_codeword_cycles,1013
cwb_eco,bench_idle_end_ns,17871
cwb_eco,bench_idle_start_ns,15919
cwb_eco,bench_load_end_ns,13760
cwb_eco,bench_load_start_ns,1897
cwb_eco,cell_area_um2,9783.52
cwb_eco,core_area_um2,33768.2
cwb_eco,die_area_um2,35093
cwb_eco,excepted_endpoints,120
cwb_eco,exceptions,27
cwb_eco,hold_slack_ns,0.010044
cwb_eco,max_delays_ns,19.3672
cwb_eco,period_ns,0.976562
cwb_eco,power_mw,78.0002
cwb_eco,setup_slack_ns,0.050523
cwb_eco,synth_cells,59702
cwb_eco,timed_endpoints,72491
cwb_eco,wire_length_um,419279
