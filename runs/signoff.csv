name,figure,value
ccalf,bench_cycles_per_position,2.9999
ccalf,bench_decision_cycles,23108
ccalf,bench_lanes,14
ccalf,bench_slice_cycles,366696
ccalf,cell_area_um2,12852.8
ccalf,core_area_um2,51449.2
ccalf,decision_share,0.0630168
ccalf,die_area_um2,53466.8
ccalf,excepted_endpoints,132
ccalf,exceptions,9
ccalf,hold_slack_ns,0.005436
ccalf,lane_cycles,41.9986
ccalf,max_delays_ns,0.889
ccalf,period_ns,0.889
ccalf,power_mw,84.9387
ccalf,setup_slack_ns,0.044204
ccalf,synth_cells,66895
ccalf,timed_endpoints,91624
ccalf,wire_length_um,959105
ccalf-l21,bench_cycles_per_position,2
ccalf-l21,bench_decision_cycles,22134
ccalf-l21,bench_lanes,21
ccalf-l21,bench_slice_cycles,244788
ccalf-l21,cell_area_um2,13281.1
ccalf-l21,core_area_um2,51449.2
ccalf-l21,decision_share,0.0904211
ccalf-l21,die_area_um2,53466.8
ccalf-l21,excepted_endpoints,132
ccalf-l21,exceptions,9
ccalf-l21,hold_slack_ns,0.006355
ccalf-l21,lane_cycles,42
ccalf-l21,max_delays_ns,0.889
ccalf-l21,period_ns,0.889
ccalf-l21,power_mw,89.2203
ccalf-l21,setup_slack_ns,0.037543
ccalf-l21,synth_cells,69383
ccalf-l21,timed_endpoints,94509
ccalf-l21,wire_length_um,948472
