name,figure,value
razgrad_uoc,bench_uops_per_cycle,6
razgrad_uoc,cell_area_um2,13050.1
razgrad_uoc,core_area_um2,54427.9
razgrad_uoc,die_area_um2,56589.2
razgrad_uoc,excepted_endpoints,310
razgrad_uoc,exceptions,8
razgrad_uoc,hold_slack_ns,0.005779
razgrad_uoc,max_delays_ns,1.176
razgrad_uoc,period_ns,1.176
razgrad_uoc,power_mw,65.2611
razgrad_uoc,setup_slack_ns,0.113717
razgrad_uoc,synth_cells,69772
razgrad_uoc,timed_endpoints,68237
razgrad_uoc,wire_length_um,988574
