name,figure,value
blu,bench_cycles,2009
blu,bench_first_write_cycles,15
blu,bench_write_gbps,72
blu,cell_area_um2,7459.64
blu,core_area_um2,89064
blu,die_area_um2,90470.4
blu,excepted_endpoints,4
blu,exceptions,6
blu,hold_slack_ns,0.003836
blu,max_delays_ns,0.444
blu,period_ns,0.889
blu,power_mw,212.716
blu,setup_slack_ns,0.005351
blu,synth_cells,44846
blu,timed_endpoints,39316
blu,wire_length_um,474379
blu_slice,bench_cycles,2009
blu_slice,bench_first_write_cycles,15
blu_slice,bench_write_gbps,72
blu_slice,cell_area_um2,2830.84
blu_slice,core_area_um2,10483.6
blu_slice,die_area_um2,10682.4
blu_slice,excepted_endpoints,0
blu_slice,exceptions,4
blu_slice,hold_slack_ns,0.005316
blu_slice,period_ns,0.889
blu_slice,power_mw,30.3923
blu_slice,setup_slack_ns,0.005973
blu_slice,synth_cells,12205
blu_slice,timed_endpoints,19070
blu_slice,wire_length_um,135050
