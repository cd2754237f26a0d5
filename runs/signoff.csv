name,figure,value
mac_engine,bench_lanes,7
mac_engine,bench_latency_cycles,9
mac_engine,bench_macs_per_cycle,56
mac_engine,cell_area_um2,1892.82
mac_engine,core_area_um2,89517
mac_engine,die_area_um2,90897.1
mac_engine,excepted_endpoints,120
mac_engine,exceptions,18
mac_engine,hold_slack_ns,0.011907
mac_engine,macs_per_lane_cycle,8
mac_engine,max_delays_ns,0.9375
mac_engine,period_ns,0.9375
mac_engine,power_mw,139.638
mac_engine,setup_slack_ns,0.158041
mac_engine,synth_cells,6518
mac_engine,timed_endpoints,12623
mac_engine,wire_length_um,239180
mac_engine-1200,bench_lanes,7
mac_engine-1200,bench_latency_cycles,9
mac_engine-1200,bench_macs_per_cycle,56
mac_engine-1200,cell_area_um2,1892.82
mac_engine-1200,core_area_um2,89517
mac_engine-1200,die_area_um2,90897.1
mac_engine-1200,excepted_endpoints,120
mac_engine-1200,exceptions,18
mac_engine-1200,hold_slack_ns,0.011907
mac_engine-1200,macs_per_lane_cycle,8
mac_engine-1200,max_delays_ns,0.8333
mac_engine-1200,period_ns,0.8333
mac_engine-1200,power_mw,153.221
mac_engine-1200,setup_slack_ns,0.053841
mac_engine-1200,synth_cells,6518
mac_engine-1200,timed_endpoints,12623
mac_engine-1200,wire_length_um,239180
mac_engine-eco,bench_lanes,7
mac_engine-eco,bench_latency_cycles,9
mac_engine-eco,bench_macs_per_cycle,56
mac_engine-eco,cell_area_um2,1860.89
mac_engine-eco,core_area_um2,89517
mac_engine-eco,die_area_um2,90897.1
mac_engine-eco,excepted_endpoints,112
mac_engine-eco,exceptions,19
mac_engine-eco,hold_slack_ns,0.00669
mac_engine-eco,macs_per_lane_cycle,8
mac_engine-eco,max_delays_ns,0.9375
mac_engine-eco,period_ns,0.9375
mac_engine-eco,power_mw,156.448
mac_engine-eco,setup_slack_ns,0.089601
mac_engine-eco,synth_cells,6489
mac_engine-eco,timed_endpoints,11250
mac_engine-eco,wire_length_um,238902
mac_tile,bench_lanes,7
mac_tile,bench_latency_cycles,9
mac_tile,bench_macs_per_cycle,56
mac_tile,cell_area_um2,3320.38
mac_tile,core_area_um2,5650.22
mac_tile,die_area_um2,6292.93
mac_tile,excepted_endpoints,0
mac_tile,exceptions,1
mac_tile,hold_slack_ns,0.008711
mac_tile,period_ns,0.9375
mac_tile,power_mw,10.035
mac_tile,setup_slack_ns,0.130476
mac_tile,synth_cells,20512
mac_tile,timed_endpoints,19268
mac_tile,wire_length_um,85372.5
mac_tile-1200,bench_lanes,7
mac_tile-1200,bench_latency_cycles,9
mac_tile-1200,bench_macs_per_cycle,56
mac_tile-1200,cell_area_um2,3320.38
mac_tile-1200,core_area_um2,5650.22
mac_tile-1200,die_area_um2,6292.93
mac_tile-1200,excepted_endpoints,0
mac_tile-1200,exceptions,1
mac_tile-1200,hold_slack_ns,0.008711
mac_tile-1200,period_ns,0.8333
mac_tile-1200,power_mw,11.2776
mac_tile-1200,setup_slack_ns,0.026276
mac_tile-1200,synth_cells,20512
mac_tile-1200,timed_endpoints,19268
mac_tile-1200,wire_length_um,85372.5
