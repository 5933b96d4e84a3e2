name,figure,value
dfe_lane,bench_cycles,28855
dfe_lane,bench_latency_cycles,5
dfe_lane,bench_symbols_per_cycle,25
dfe_lane,cell_area_um2,3751.67
dfe_lane,core_area_um2,6747.19
dfe_lane,die_area_um2,7116.59
dfe_lane,excepted_endpoints,2116
dfe_lane,exceptions,8
dfe_lane,hold_slack_ns,0.015584
dfe_lane,max_delays_ns,0.941
dfe_lane,period_ns,0.941
dfe_lane,power_mw,15.1586
dfe_lane,setup_slack_ns,0.024475
dfe_lane,synth_cells,23360
dfe_lane,timed_endpoints,18924
dfe_lane,wire_length_um,142222
dfe_top,bench_cycles,4562
dfe_top,bench_latency_cycles,7
dfe_top,bench_symbols_per_cycle,200
dfe_top,cell_area_um2,4031.91
dfe_top,core_area_um2,148268
dfe_top,die_area_um2,152057
dfe_top,excepted_endpoints,2158
dfe_top,exceptions,9
dfe_top,hold_slack_ns,0.014362
dfe_top,max_delays_ns,0.941
dfe_top,period_ns,0.941
dfe_top,power_mw,162.887
dfe_top,setup_slack_ns,0.046726
dfe_top,synth_cells,11877
dfe_top,timed_endpoints,24964
dfe_top,wire_length_um,634717
