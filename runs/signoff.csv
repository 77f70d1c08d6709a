name,figure,value
lns_engine,bench_engine_gpps,5.625
lns_engine,bench_lane_packets_per_cycle,0.5
lns_engine,bench_random_gpps,3.326
lns_engine,cell_area_um2,26287.2
lns_engine,core_area_um2,156392
lns_engine,die_area_um2,303949
lns_engine,excepted_endpoints,416
lns_engine,exceptions,22
lns_engine,hold_slack_ns,0.009405
lns_engine,max_delays_ns,14.7111
lns_engine,period_ns,0.711111
lns_engine,power_mw,845.377
lns_engine,setup_slack_ns,0.001874
lns_engine,synth_cells,102892
lns_engine,timed_endpoints,153186
lns_engine,wire_length_um,2.87584e+06
lns_slice,bench_burst_latency_position_1_cycles,9
lns_slice,bench_burst_latency_position_2_cycles,10
lns_slice,bench_burst_latency_position_3_cycles,11
lns_slice,bench_burst_latency_position_4_cycles,12
lns_slice,bench_burst_latency_worst_cycles,12
lns_slice,bench_lane_latency_cycles,9
lns_slice,bench_lane_packets_per_cycle,0.5
lns_slice,cell_area_um2,10312.7
lns_slice,core_area_um2,46959.3
lns_slice,die_area_um2,47398.8
lns_slice,excepted_endpoints,0
lns_slice,exceptions,4
lns_slice,hold_slack_ns,0.00741
lns_slice,period_ns,0.711111
lns_slice,power_mw,178.245
lns_slice,setup_slack_ns,0.024027
lns_slice,synth_cells,42807
lns_slice,timed_endpoints,71764
lns_slice,wire_length_um,713605
