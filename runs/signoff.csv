name,figure,value
lns_slice,bench_lane_latency_cycles,10
lns_slice,bench_lane_packets_per_cycle,0.5
lns_slice,cell_area_um2,10426.2
lns_slice,core_area_um2,47036.2
lns_slice,die_area_um2,47476.2
lns_slice,excepted_endpoints,0
lns_slice,exceptions,4
lns_slice,hold_slack_ns,0.00751
lns_slice,period_ns,0.711111
lns_slice,power_mw,176.485
lns_slice,setup_slack_ns,0.009264
lns_slice,synth_cells,43772
lns_slice,timed_endpoints,70232
lns_slice,wire_length_um,751623
