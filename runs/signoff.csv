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
