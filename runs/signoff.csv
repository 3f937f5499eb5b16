name,figure,value
smc-base,bench_merge_cycles,112
smc-base,cell_area_um2,5324.98
smc-base,cell_power_mw,2.36415
smc-base,core_area_um2,14683.6
smc-base,die_area_um2,15227
smc-base,excepted_endpoints,86
smc-base,exceptions,16
smc-base,hold_slack_ns,0.006831
smc-base,max_delays_ns,1
smc-base,period_ns,1.25
smc-base,power_mw,25.5439
smc-base,setup_slack_ns,0.036734
smc-base,synth_cells,41963
smc-base,timed_endpoints,30351
smc-base,wire_length_um,351119
smc-eco,bench_merge_cycles,112
smc-eco,cell_area_um2,5352.64
smc-eco,cell_power_mw,2.38304
smc-eco,core_area_um2,14683.6
smc-eco,die_area_um2,15227
smc-eco,eco_cells,295
smc-eco,excepted_endpoints,86
smc-eco,exceptions,16
smc-eco,hold_slack_ns,0.01011
smc-eco,max_delays_ns,1
smc-eco,period_ns,1.25
smc-eco,power_mw,25.5628
smc-eco,setup_slack_ns,0.001624
smc-eco,synth_cells,42240
smc-eco,timed_endpoints,30476
smc-eco,wire_length_um,359920
