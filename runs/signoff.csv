name,figure,value
dfe_lane,bench_cycles,28855
dfe_lane,bench_latency_cycles,5
dfe_lane,bench_symbols_per_cycle,25
dfe_lane,cell_area_um2,3741.32
dfe_lane,core_area_um2,6712.87
dfe_lane,die_area_um2,7081.33
dfe_lane,excepted_endpoints,2112
dfe_lane,exceptions,8
dfe_lane,hold_slack_ns,0.016811
dfe_lane,max_delays_ns,0.941
dfe_lane,period_ns,0.941
dfe_lane,power_mw,15.5773
dfe_lane,setup_slack_ns,0.02804
dfe_lane,synth_cells,22869
dfe_lane,timed_endpoints,18920
dfe_lane,wire_length_um,149990
dfe_lane_eco,bench_cycles,28855
dfe_lane_eco,bench_latency_cycles,5
dfe_lane_eco,bench_symbols_per_cycle,25
dfe_lane_eco,cell_area_um2,3751.67
dfe_lane_eco,core_area_um2,6747.19
dfe_lane_eco,die_area_um2,7116.59
dfe_lane_eco,excepted_endpoints,2116
dfe_lane_eco,exceptions,8
dfe_lane_eco,hold_slack_ns,0.015584
dfe_lane_eco,max_delays_ns,0.941
dfe_lane_eco,period_ns,0.941
dfe_lane_eco,power_mw,15.0784
dfe_lane_eco,setup_slack_ns,0.019706
dfe_lane_eco,synth_cells,23360
dfe_lane_eco,timed_endpoints,18924
dfe_lane_eco,wire_length_um,142222
dfe_lane_step,bench_cycles,28855
dfe_lane_step,bench_latency_cycles,5
dfe_lane_step,bench_symbols_per_cycle,25
dfe_lane_step,cell_area_um2,3761.6
dfe_lane_step,core_area_um2,6747.19
dfe_lane_step,die_area_um2,7116.59
dfe_lane_step,excepted_endpoints,2120
dfe_lane_step,exceptions,8
dfe_lane_step,hold_slack_ns,0.015974
dfe_lane_step,max_delays_ns,0.941
dfe_lane_step,period_ns,0.941
dfe_lane_step,power_mw,15.0542
dfe_lane_step,setup_slack_ns,0.019377
dfe_lane_step,synth_cells,23434
dfe_lane_step,timed_endpoints,18926
dfe_lane_step,wire_length_um,143825
dfe_top,bench_cycles,4562
dfe_top,bench_latency_cycles,7
dfe_top,bench_symbols_per_cycle,200
dfe_top,cell_area_um2,3871.46
dfe_top,core_area_um2,148168
dfe_top,die_area_um2,151955
dfe_top,excepted_endpoints,2146
dfe_top,exceptions,9
dfe_top,hold_slack_ns,0.013207
dfe_top,max_delays_ns,0.941
dfe_top,period_ns,0.941
dfe_top,power_mw,165.271
dfe_top,setup_slack_ns,0.125732
dfe_top,synth_cells,11878
dfe_top,timed_endpoints,24952
dfe_top,wire_length_um,612916
dfe_top_eco,bench_cycles,4562
dfe_top_eco,bench_latency_cycles,7
dfe_top_eco,bench_symbols_per_cycle,200
dfe_top_eco,cell_area_um2,3797.9
dfe_top_eco,core_area_um2,148268
dfe_top_eco,die_area_um2,152057
dfe_top_eco,excepted_endpoints,2158
dfe_top_eco,exceptions,9
dfe_top_eco,hold_slack_ns,0.004956
dfe_top_eco,max_delays_ns,0.941
dfe_top_eco,period_ns,0.941
dfe_top_eco,power_mw,161.379
dfe_top_eco,setup_slack_ns,0.05493
dfe_top_eco,synth_cells,11877
dfe_top_eco,timed_endpoints,24964
dfe_top_eco,wire_length_um,615188
dfe_top_recovery,bench_cycles,4562
dfe_top_recovery,bench_latency_cycles,7
dfe_top_recovery,bench_symbols_per_cycle,200
dfe_top_recovery,cell_area_um2,3619.97
dfe_top_recovery,core_area_um2,148268
dfe_top_recovery,die_area_um2,152057
dfe_top_recovery,excepted_endpoints,2158
dfe_top_recovery,exceptions,9
dfe_top_recovery,hold_slack_ns,0.005462
dfe_top_recovery,max_delays_ns,0.941
dfe_top_recovery,period_ns,0.941
dfe_top_recovery,power_mw,160.85
dfe_top_recovery,setup_slack_ns,0.052445
dfe_top_recovery,synth_cells,11877
dfe_top_recovery,timed_endpoints,24964
dfe_top_recovery,wire_length_um,611827
dfe_top_step,bench_cycles,4562
dfe_top_step,bench_latency_cycles,7
dfe_top_step,bench_symbols_per_cycle,200
dfe_top_step,cell_area_um2,3797.9
dfe_top_step,core_area_um2,148268
dfe_top_step,die_area_um2,152057
dfe_top_step,excepted_endpoints,2158
dfe_top_step,exceptions,9
dfe_top_step,hold_slack_ns,0.004956
dfe_top_step,max_delays_ns,0.941
dfe_top_step,period_ns,0.941
dfe_top_step,power_mw,161.185
dfe_top_step,setup_slack_ns,0.05493
dfe_top_step,synth_cells,11877
dfe_top_step,timed_endpoints,24964
dfe_top_step,wire_length_um,615188
