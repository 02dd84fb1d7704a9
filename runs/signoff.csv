name,figure,value
blu,bench_cycles,1994
blu,bench_first_write_cycles,14
blu,bench_write_gbps,72
blu,cell_area_um2,7356.32
blu,core_area_um2,89064
blu,die_area_um2,90470.4
blu,excepted_endpoints,4
blu,exceptions,6
blu,hold_slack_ns,0.000919
blu,max_delays_ns,0.444
blu,period_ns,0.889
blu,power_mw,213.884
blu,setup_slack_ns,-0.01872
blu,synth_cells,43473
blu,timed_endpoints,39213
blu,wire_length_um,473820
blu_slice,bench_cycles,1994
blu_slice,bench_first_write_cycles,14
blu_slice,bench_write_gbps,72
blu_slice,cell_area_um2,2839.4
blu_slice,core_area_um2,10483.6
blu_slice,die_area_um2,10682.4
blu_slice,excepted_endpoints,0
blu_slice,exceptions,4
blu_slice,hold_slack_ns,0.004138
blu_slice,period_ns,0.889
blu_slice,power_mw,30.5393
blu_slice,setup_slack_ns,0.007643
blu_slice,synth_cells,12215
blu_slice,timed_endpoints,19026
blu_slice,wire_length_um,139334
