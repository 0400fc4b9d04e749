name,figure,value
jec_tile,bench_crossing_cycles,26.48
jec_tile,bench_latency_cycles,35
jec_tile,bench_latency_spread_cycles,0
jec_tile,bench_power_from_ns,2106.9
jec_tile,bench_power_to_ns,2605.63
jec_tile,bench_results_per_crossing,16
jec_tile,cell_area_um2,1438.59
jec_tile,core_area_um2,1965.5
jec_tile,die_area_um2,2161.69
jec_tile,excepted_endpoints,0
jec_tile,exceptions,1
jec_tile,hold_slack_ns,0.008392
jec_tile,period_ns,0.941
jec_tile,power_mw,2.77546
jec_tile,setup_slack_ns,0.027777
jec_tile,synth_cells,8040
jec_tile,timed_endpoints,6780
jec_tile,wire_length_um,50347.1
jec_tile_1_1,bench_crossing_cycles,26.48
jec_tile_1_1,bench_latency_cycles,35
jec_tile_1_1,bench_latency_spread_cycles,0
jec_tile_1_1,bench_power_from_ns,2121.95
jec_tile_1_1,bench_power_to_ns,2620.68
jec_tile_1_1,bench_results_per_crossing,16
jec_tile_1_1,cell_area_um2,1440.08
jec_tile_1_1,core_area_um2,1965.5
jec_tile_1_1,die_area_um2,2161.69
jec_tile_1_1,excepted_endpoints,0
jec_tile_1_1,exceptions,1
jec_tile_1_1,hold_slack_ns,0.00705
jec_tile_1_1,period_ns,0.941
jec_tile_1_1,power_mw,2.77527
jec_tile_1_1,setup_slack_ns,0.025689
jec_tile_1_1,synth_cells,8014
jec_tile_1_1,timed_endpoints,6780
jec_tile_1_1,wire_length_um,50672.3
jec_tile_1_2,bench_crossing_cycles,26.48
jec_tile_1_2,bench_latency_cycles,35
jec_tile_1_2,bench_latency_spread_cycles,0
jec_tile_1_2,bench_power_from_ns,2121.95
jec_tile_1_2,bench_power_to_ns,2620.68
jec_tile_1_2,bench_results_per_crossing,16
jec_tile_1_2,cell_area_um2,1460.2
jec_tile_1_2,core_area_um2,1965.5
jec_tile_1_2,die_area_um2,2161.69
jec_tile_1_2,excepted_endpoints,0
jec_tile_1_2,exceptions,1
jec_tile_1_2,hold_slack_ns,0.007026
jec_tile_1_2,period_ns,0.941
jec_tile_1_2,power_mw,2.77565
jec_tile_1_2,setup_slack_ns,0.025683
jec_tile_1_2,synth_cells,8014
jec_tile_1_2,timed_endpoints,6780
jec_tile_1_2,wire_length_um,50847.7
jec_top,bench_crossing_cycles,26.48
jec_top,bench_latency_cycles,35
jec_top,bench_latency_spread_cycles,0
jec_top,bench_power_from_ns,2121.95
jec_top,bench_power_to_ns,2620.68
jec_top,bench_results_per_crossing,16
jec_top,candidates_per_cycle,0.60423
jec_top,cell_area_um2,6105.72
jec_top,core_area_um2,88273.2
jec_top,die_area_um2,89593.5
jec_top,excepted_endpoints,2152
jec_top,exceptions,10
jec_top,hold_slack_ns,0.006209
jec_top,max_delays_ns,0.941
jec_top,period_ns,0.941
jec_top,power_mw,106.779
jec_top,setup_slack_ns,0.062793
jec_top,synth_cells,18778
jec_top,timed_endpoints,61490
jec_top,wire_length_um,1.18926e+06
jec_top_1_1,bench_crossing_cycles,26.48
jec_top_1_1,bench_latency_cycles,35
jec_top_1_1,bench_latency_spread_cycles,0
jec_top_1_1,bench_power_from_ns,2121.95
jec_top_1_1,bench_power_to_ns,2620.68
jec_top_1_1,bench_results_per_crossing,16
jec_top_1_1,candidates_per_cycle,0.60423
jec_top_1_1,cell_area_um2,6105.72
jec_top_1_1,core_area_um2,88273.2
jec_top_1_1,die_area_um2,89593.5
jec_top_1_1,excepted_endpoints,2152
jec_top_1_1,exceptions,10
jec_top_1_1,hold_slack_ns,0.006209
jec_top_1_1,max_delays_ns,0.941
jec_top_1_1,period_ns,0.941
jec_top_1_1,power_mw,106.79
jec_top_1_1,setup_slack_ns,0.062793
jec_top_1_1,synth_cells,18778
jec_top_1_1,timed_endpoints,61490
jec_top_1_1,wire_length_um,1.18926e+06
jec_top_1_2,bench_crossing_cycles,26.48
jec_top_1_2,bench_latency_cycles,35
jec_top_1_2,bench_latency_spread_cycles,0
jec_top_1_2,bench_power_from_ns,2121.95
jec_top_1_2,bench_power_to_ns,2620.68
jec_top_1_2,bench_results_per_crossing,16
jec_top_1_2,candidates_per_cycle,0.60423
jec_top_1_2,cell_area_um2,6159.85
jec_top_1_2,core_area_um2,88273.2
jec_top_1_2,die_area_um2,89593.5
jec_top_1_2,excepted_endpoints,2152
jec_top_1_2,exceptions,10
jec_top_1_2,hold_slack_ns,0.006209
jec_top_1_2,max_delays_ns,0.941
jec_top_1_2,period_ns,0.941
jec_top_1_2,power_mw,106.801
jec_top_1_2,setup_slack_ns,0.062491
jec_top_1_2,synth_cells,18778
jec_top_1_2,timed_endpoints,61490
jec_top_1_2,wire_length_um,1.18958e+06
jec_top_1_3,bench_crossing_cycles,26.48
jec_top_1_3,bench_latency_cycles,35
jec_top_1_3,bench_latency_spread_cycles,0
jec_top_1_3,bench_power_from_ns,2121.95
jec_top_1_3,bench_power_to_ns,2620.68
jec_top_1_3,bench_results_per_crossing,16
jec_top_1_3,candidates_per_cycle,0.60423
jec_top_1_3,cell_area_um2,6171.83
jec_top_1_3,core_area_um2,88273.2
jec_top_1_3,die_area_um2,89593.5
jec_top_1_3,excepted_endpoints,2156
jec_top_1_3,exceptions,10
jec_top_1_3,hold_slack_ns,0.006209
jec_top_1_3,max_delays_ns,0.941
jec_top_1_3,period_ns,0.941
jec_top_1_3,power_mw,106.809
jec_top_1_3,setup_slack_ns,0.062466
jec_top_1_3,synth_cells,18808
jec_top_1_3,timed_endpoints,61510
jec_top_1_3,wire_length_um,1.1921e+06
jec_top_1_4,bench_crossing_cycles,26.48
jec_top_1_4,bench_latency_cycles,35
jec_top_1_4,bench_latency_spread_cycles,0
jec_top_1_4,bench_power_from_ns,2121.95
jec_top_1_4,bench_power_to_ns,2620.68
jec_top_1_4,bench_results_per_crossing,16
jec_top_1_4,candidates_per_cycle,0.60423
jec_top_1_4,cell_area_um2,6174.92
jec_top_1_4,core_area_um2,88273.2
jec_top_1_4,die_area_um2,89593.5
jec_top_1_4,excepted_endpoints,2156
jec_top_1_4,exceptions,10
jec_top_1_4,hold_slack_ns,0.006209
jec_top_1_4,max_delays_ns,0.941
jec_top_1_4,period_ns,0.941
jec_top_1_4,power_mw,106.811
jec_top_1_4,setup_slack_ns,0.062469
jec_top_1_4,synth_cells,18811
jec_top_1_4,timed_endpoints,61522
jec_top_1_4,wire_length_um,1.19203e+06
