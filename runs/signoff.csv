name,figure,value
ppg_tile,bench_dac_samples_per_cycle,8
ppg_tile,bench_lane_latency_spread_cycles,0
ppg_tile,bench_read_to_dac_cycles,20
ppg_tile,bench_shift_from_ns,167.1
ppg_tile,bench_shift_to_ns,82084.6
ppg_tile,bench_workload_from_ns,6469.5
ppg_tile,bench_workload_to_ns,9469.5
ppg_tile,cell_area_um2,3579.49
ppg_tile,core_area_um2,7982.84
ppg_tile,die_area_um2,8398.08
ppg_tile,excepted_endpoints,1112
ppg_tile,exceptions,13
ppg_tile,hold_slack_ns,0.010224
ppg_tile,max_delays_ns,1
ppg_tile,period_ns,1
ppg_tile,power_mw,13.5333
ppg_tile,setup_slack_ns,0.047814
ppg_tile,synth_cells,21581
ppg_tile,timed_endpoints,28119
ppg_tile,wire_length_um,98927.8
ppg_tile_1100,bench_dac_samples_per_cycle,8
ppg_tile_1100,bench_lane_latency_spread_cycles,0
ppg_tile_1100,bench_read_to_dac_cycles,20
ppg_tile_1100,bench_shift_from_ns,161.8
ppg_tile_1100,bench_shift_to_ns,82079.3
ppg_tile_1100,bench_workload_from_ns,6451.8
ppg_tile_1100,bench_workload_to_ns,9175.8
ppg_tile_1100,cell_area_um2,3637.96
ppg_tile_1100,core_area_um2,7982.84
ppg_tile_1100,die_area_um2,8398.08
ppg_tile_1100,excepted_endpoints,1136
ppg_tile_1100,exceptions,13
ppg_tile_1100,hold_slack_ns,0.010695
ppg_tile_1100,max_delays_ns,0.908
ppg_tile_1100,period_ns,0.908
ppg_tile_1100,power_mw,15.0515
ppg_tile_1100,setup_slack_ns,0.035007
ppg_tile_1100,synth_cells,21993
ppg_tile_1100,timed_endpoints,28119
ppg_tile_1100,wire_length_um,98338.8
ppg_top,bench_dac_samples_per_cycle,8
ppg_top,bench_lane_latency_spread_cycles,0
ppg_top,bench_read_to_dac_cycles,20
ppg_top,bench_shift_from_ns,167.1
ppg_top,bench_shift_to_ns,82084.6
ppg_top,bench_workload_from_ns,6469.5
ppg_top,bench_workload_to_ns,9469.5
ppg_top,cell_area_um2,2542.11
ppg_top,core_area_um2,26884.4
ppg_top,die_area_um2,101498
ppg_top,excepted_endpoints,1420
ppg_top,exceptions,15
ppg_top,hold_slack_ns,0.012931
ppg_top,max_delays_ns,1
ppg_top,period_ns,1
ppg_top,power_mw,160.685
ppg_top,setup_slack_ns,0.085836
ppg_top,synth_cells,11978
ppg_top,timed_endpoints,22420
ppg_top,wire_length_um,193490
ppg_top_1100,bench_dac_samples_per_cycle,8
ppg_top_1100,bench_lane_latency_spread_cycles,0
ppg_top_1100,bench_read_to_dac_cycles,20
ppg_top_1100,bench_shift_from_ns,161.8
ppg_top_1100,bench_shift_to_ns,82079.3
ppg_top_1100,bench_workload_from_ns,6451.8
ppg_top_1100,bench_workload_to_ns,9175.8
ppg_top_1100,cell_area_um2,2537.59
ppg_top_1100,core_area_um2,26884.4
ppg_top_1100,die_area_um2,101498
ppg_top_1100,excepted_endpoints,1424
ppg_top_1100,exceptions,15
ppg_top_1100,hold_slack_ns,0.013452
ppg_top_1100,max_delays_ns,0.908
ppg_top_1100,period_ns,0.908
ppg_top_1100,power_mw,177.987
ppg_top_1100,setup_slack_ns,0.067113
ppg_top_1100,synth_cells,11870
ppg_top_1100,timed_endpoints,22420
ppg_top_1100,wire_length_um,197541
