name,figure,value
ccalf,bench_cycles_per_position,2.9999
ccalf,bench_decision_cycles,23108
ccalf,bench_lanes,14
ccalf,bench_slice_cycles,366696
ccalf,cell_area_um2,12899.5
ccalf,core_area_um2,51449.2
ccalf,decision_share,0.0630168
ccalf,die_area_um2,53466.8
ccalf,excepted_endpoints,134
ccalf,exceptions,9
ccalf,hold_slack_ns,0.006093
ccalf,lane_cycles,41.9986
ccalf,max_delays_ns,0.889
ccalf,period_ns,0.889
ccalf,power_mw,85.0051
ccalf,setup_slack_ns,0.045802
ccalf,synth_cells,66309
ccalf,timed_endpoints,91639
ccalf,wire_length_um,949910
ccalf-l21,bench_cycles_per_position,2
ccalf-l21,bench_decision_cycles,22134
ccalf-l21,bench_lanes,21
ccalf-l21,bench_slice_cycles,244788
ccalf-l21,cell_area_um2,13301.6
ccalf-l21,core_area_um2,51449.2
ccalf-l21,decision_share,0.0904211
ccalf-l21,die_area_um2,53466.8
ccalf-l21,excepted_endpoints,134
ccalf-l21,exceptions,9
ccalf-l21,hold_slack_ns,0.005442
ccalf-l21,lane_cycles,42
ccalf-l21,max_delays_ns,0.889
ccalf-l21,period_ns,0.889
ccalf-l21,power_mw,89.3247
ccalf-l21,setup_slack_ns,0.041133
ccalf-l21,synth_cells,70525
ccalf-l21,timed_endpoints,94524
ccalf-l21,wire_length_um,945034
ccalf-l21-rehearsal,bench_cycles_per_position,2
ccalf-l21-rehearsal,bench_decision_cycles,25196
ccalf-l21-rehearsal,bench_lanes,21
ccalf-l21-rehearsal,bench_slice_cycles,244788
ccalf-l21-rehearsal,cell_area_um2,13301.6
ccalf-l21-rehearsal,core_area_um2,51449.2
ccalf-l21-rehearsal,decision_share,0.10293
ccalf-l21-rehearsal,die_area_um2,53466.8
ccalf-l21-rehearsal,excepted_endpoints,134
ccalf-l21-rehearsal,exceptions,9
ccalf-l21-rehearsal,hold_slack_ns,0.005442
ccalf-l21-rehearsal,lane_cycles,42
ccalf-l21-rehearsal,max_delays_ns,0.889
ccalf-l21-rehearsal,period_ns,0.889
ccalf-l21-rehearsal,power_mw,89.2649
ccalf-l21-rehearsal,setup_slack_ns,0.042223
ccalf-l21-rehearsal,synth_cells,69576
ccalf-l21-rehearsal,timed_endpoints,94524
ccalf-l21-rehearsal,wire_length_um,945226
ccalf-rehearsal,bench_cycles_per_position,2.9999
ccalf-rehearsal,bench_decision_cycles,26170
ccalf-rehearsal,bench_lanes,14
ccalf-rehearsal,bench_slice_cycles,366696
ccalf-rehearsal,cell_area_um2,12899.5
ccalf-rehearsal,core_area_um2,51449.2
ccalf-rehearsal,decision_share,0.071367
ccalf-rehearsal,die_area_um2,53466.8
ccalf-rehearsal,excepted_endpoints,134
ccalf-rehearsal,exceptions,9
ccalf-rehearsal,hold_slack_ns,0.006093
ccalf-rehearsal,lane_cycles,41.9986
ccalf-rehearsal,max_delays_ns,0.889
ccalf-rehearsal,period_ns,0.889
ccalf-rehearsal,power_mw,84.9772
ccalf-rehearsal,setup_slack_ns,0.045802
ccalf-rehearsal,synth_cells,66355
ccalf-rehearsal,timed_endpoints,91639
ccalf-rehearsal,wire_length_um,950208
