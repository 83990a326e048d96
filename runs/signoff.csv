name,figure,value
razgrad_uoc,bench_uops_per_cycle,5.45
razgrad_uoc,cell_area_um2,12372.3
razgrad_uoc,core_area_um2,53364.1
razgrad_uoc,die_area_um2,55504.5
razgrad_uoc,excepted_endpoints,310
razgrad_uoc,exceptions,8
razgrad_uoc,hold_slack_ns,0.007768
razgrad_uoc,max_delays_ns,1.176
razgrad_uoc,period_ns,1.176
razgrad_uoc,power_mw,64.5259
razgrad_uoc,setup_slack_ns,0.137679
razgrad_uoc,synth_cells,67030
razgrad_uoc,timed_endpoints,65137
razgrad_uoc,wire_length_um,969482
razgrad_uoc_1000,bench_uops_per_cycle,5.45
razgrad_uoc_1000,cell_area_um2,12759.1
razgrad_uoc_1000,core_area_um2,53364.1
razgrad_uoc_1000,die_area_um2,55504.5
razgrad_uoc_1000,excepted_endpoints,310
razgrad_uoc_1000,exceptions,8
razgrad_uoc_1000,hold_slack_ns,0.007881
razgrad_uoc_1000,max_delays_ns,1
razgrad_uoc_1000,period_ns,1
razgrad_uoc_1000,power_mw,77.2176
razgrad_uoc_1000,setup_slack_ns,0.005661
razgrad_uoc_1000,synth_cells,65773
razgrad_uoc_1000,timed_endpoints,65137
razgrad_uoc_1000,wire_length_um,938147
razgrad_uoc_eco,bench_uops_per_cycle,5.45
razgrad_uoc_eco,cell_area_um2,12863.4
razgrad_uoc_eco,core_area_um2,53364.1
razgrad_uoc_eco,die_area_um2,55504.5
razgrad_uoc_eco,excepted_endpoints,310
razgrad_uoc_eco,exceptions,8
razgrad_uoc_eco,hold_slack_ns,0.012856
razgrad_uoc_eco,max_delays_ns,1.176
razgrad_uoc_eco,period_ns,1.176
razgrad_uoc_eco,power_mw,65.4407
razgrad_uoc_eco,setup_slack_ns,0.137167
razgrad_uoc_eco,synth_cells,67030
razgrad_uoc_eco,timed_endpoints,65137
razgrad_uoc_eco,wire_length_um,972606
