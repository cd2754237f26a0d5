name,figure,value
mac_tile,bench_lanes,7
mac_tile,bench_latency_cycles,9
mac_tile,bench_macs_per_cycle,56
mac_tile,cell_area_um2,3571.93
mac_tile,core_area_um2,5780.84
mac_tile,die_area_um2,6443.75
mac_tile,excepted_endpoints,0
mac_tile,exceptions,1
mac_tile,hold_slack_ns,0.008015
mac_tile,period_ns,0.9375
mac_tile,power_mw,11.0962
mac_tile,setup_slack_ns,0.024103
mac_tile,synth_cells,21617
mac_tile,timed_endpoints,19379
mac_tile,wire_length_um,88262.5
