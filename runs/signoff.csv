name,figure,value
hiz_cull,bench_cull_latency_cycles,9
hiz_cull,bench_lanes,4
hiz_cull,bench_power_from_ns,497.064
hiz_cull,bench_power_to_ns,3005.74
hiz_cull,bench_reload_cycles_per_tile,64
hiz_cull,bench_tests_per_kcycle,4000
hiz_cull,bench_tests_per_kcycle_reload,3414.42
hiz_cull,cell_area_um2,4126.33
hiz_cull,core_area_um2,32920.5
hiz_cull,die_area_um2,34506.8
hiz_cull,excepted_endpoints,6858
hiz_cull,exceptions,15
hiz_cull,hold_slack_ns,0.00158
hiz_cull,max_delays_ns,0.833
hiz_cull,period_ns,0.833
hiz_cull,power_mw,72.6146
hiz_cull,setup_slack_ns,0.041137
hiz_cull,synth_cells,21124
hiz_cull,tile_tests_per_lane_kcycle,1000
hiz_cull,timed_endpoints,32728
hiz_cull,wire_length_um,329749
hiz_cull_l2,bench_cull_latency_cycles,10
hiz_cull_l2,bench_lanes,2
hiz_cull_l2,bench_power_from_ns,558.74
hiz_cull_l2,bench_power_to_ns,3296.02
hiz_cull_l2,bench_reload_cycles_per_tile,64
hiz_cull_l2,bench_tests_per_kcycle,2000
hiz_cull_l2,bench_tests_per_kcycle_reload,1717.14
hiz_cull_l2,cell_area_um2,3450.66
hiz_cull_l2,core_area_um2,32141.3
hiz_cull_l2,die_area_um2,33709
hiz_cull_l2,excepted_endpoints,5994
hiz_cull_l2,exceptions,15
hiz_cull_l2,hold_slack_ns,0.005124
hiz_cull_l2,max_delays_ns,0.909
hiz_cull_l2,period_ns,0.909
hiz_cull_l2,power_mw,62.5639
hiz_cull_l2,setup_slack_ns,0.023715
hiz_cull_l2,synth_cells,17435
hiz_cull_l2,tile_tests_per_lane_kcycle,1000
hiz_cull_l2,timed_endpoints,28422
hiz_cull_l2,wire_length_um,288882
hiz_pair,bench_cull_latency_cycles,12
hiz_pair,bench_lanes,8
hiz_pair,bench_power_from_ns,356.118
hiz_pair,bench_power_to_ns,2490.32
hiz_pair,bench_reload_cycles_per_tile,64
hiz_pair,bench_tests_per_kcycle,8000
hiz_pair,cell_area_um2,1620.68
hiz_pair,core_area_um2,130973
hiz_pair,die_area_um2,134349
hiz_pair,excepted_endpoints,2583
hiz_pair,exceptions,7
hiz_pair,hold_slack_ns,0.002926
hiz_pair,max_delays_ns,0.833
hiz_pair,period_ns,0.833
hiz_pair,power_mw,152.857
hiz_pair,setup_slack_ns,0.005548
hiz_pair,synth_cells,5726
hiz_pair,tile_tests_per_lane_kcycle,1000
hiz_pair,timed_endpoints,15599
hiz_pair,wire_length_um,330191
