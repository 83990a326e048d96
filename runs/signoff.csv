name,figure,value
razgrad_uoc,bench_uops_per_cycle,5.45
razgrad_uoc,cell_area_um2,12257.1
razgrad_uoc,core_area_um2,53364.1
razgrad_uoc,die_area_um2,55504.5
razgrad_uoc,excepted_endpoints,310
razgrad_uoc,exceptions,8
razgrad_uoc,hold_slack_ns,0.007218
razgrad_uoc,max_delays_ns,1.176
razgrad_uoc,period_ns,1.176
razgrad_uoc,power_mw,64.6027
razgrad_uoc,setup_slack_ns,0.150415
razgrad_uoc,synth_cells,65829
razgrad_uoc,timed_endpoints,65271
razgrad_uoc,wire_length_um,941479
razgrad_uoc_1000,bench_uops_per_cycle,5.45
razgrad_uoc_1000,cell_area_um2,12754.5
razgrad_uoc_1000,core_area_um2,53364.1
razgrad_uoc_1000,die_area_um2,55504.5
razgrad_uoc_1000,excepted_endpoints,310
razgrad_uoc_1000,exceptions,8
razgrad_uoc_1000,hold_slack_ns,0.007367
razgrad_uoc_1000,max_delays_ns,1
razgrad_uoc_1000,period_ns,1
razgrad_uoc_1000,power_mw,76.8886
razgrad_uoc_1000,setup_slack_ns,0.048888
razgrad_uoc_1000,synth_cells,64225
razgrad_uoc_1000,timed_endpoints,65271
razgrad_uoc_1000,wire_length_um,917580
razgrad_uoc_eco,bench_uops_per_cycle,5.45
razgrad_uoc_eco,cell_area_um2,12744.3
razgrad_uoc_eco,core_area_um2,53364.1
razgrad_uoc_eco,die_area_um2,55504.5
razgrad_uoc_eco,excepted_endpoints,310
razgrad_uoc_eco,exceptions,8
razgrad_uoc_eco,hold_slack_ns,0.011697
razgrad_uoc_eco,max_delays_ns,1.176
razgrad_uoc_eco,period_ns,1.176
razgrad_uoc_eco,power_mw,65.4187
razgrad_uoc_eco,setup_slack_ns,0.135375
razgrad_uoc_eco,synth_cells,65829
razgrad_uoc_eco,timed_endpoints,65271
razgrad_uoc_eco,wire_length_um,945456
