name,figure,value
interference_scanner,bench_cmd_latency_cycles,16
interference_scanner,bench_fft_cycles,11279
interference_scanner,bench_idle_end_ns,61580
interference_scanner,bench_idle_start_ns,46580
interference_scanner,cell_area_um2,15596.6
interference_scanner,core_area_um2,53768.7
interference_scanner,die_area_um2,55798.2
interference_scanner,excepted_endpoints,1264
interference_scanner,exceptions,15
interference_scanner,hold_slack_ns,0.005142
interference_scanner,max_delays_ns,0.941
interference_scanner,period_ns,0.94118
interference_scanner,power_mw,102.822
interference_scanner,setup_slack_ns,0.014886
interference_scanner,synth_cells,103993
interference_scanner,timed_endpoints,57764
interference_scanner,wire_length_um,725388
