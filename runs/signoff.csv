name,figure,value
twfl,bench_lanes,8
twfl,bench_search_cycles,12402
twfl,bench_trigger_latency_cycles,7
twfl,cell_area_um2,904415
twfl,core_area_um2,3.06558e+06
twfl,die_area_um2,3.11257e+06
twfl,excepted_endpoints,16
twfl,exceptions,8
twfl,hold_slack_ns,0.041454
twfl,max_delays_ns,23.07
twfl,period_ns,7.69
twfl,power_mw,6.29175
twfl,search_overhead_cycles,114
twfl,setup_slack_ns,0.371982
twfl,synth_cells,43277
twfl,timed_endpoints,33323
twfl,wire_length_um,2.7352e+06
twfl_compact,bench_lanes,8
twfl_compact,bench_search_cycles,12407
twfl_compact,bench_trigger_latency_cycles,7
twfl_compact,cell_area_um2,888757
twfl_compact,core_area_um2,2.83591e+06
twfl_compact,die_area_um2,2.88111e+06
twfl_compact,excepted_endpoints,592
twfl_compact,exceptions,10
twfl_compact,hold_slack_ns,0.055474
twfl_compact,max_delays_ns,23.07
twfl_compact,multicycles,3
twfl_compact,period_ns,7.69
twfl_compact,power_mw,6.23813
twfl_compact,search_overhead_cycles,119
twfl_compact,setup_slack_ns,0.727124
twfl_compact,synth_cells,42487
twfl_compact,timed_endpoints,31687
twfl_compact,wire_length_um,2.48418e+06
twfl_compact_crossings,bench_lanes,8
twfl_compact_crossings,bench_search_cycles,12407
twfl_compact_crossings,bench_trigger_latency_cycles,7
twfl_compact_crossings,cell_area_um2,902747
twfl_compact_crossings,core_area_um2,2.83591e+06
twfl_compact_crossings,die_area_um2,2.88111e+06
twfl_compact_crossings,excepted_endpoints,592
twfl_compact_crossings,exceptions,10
twfl_compact_crossings,hold_slack_ns,0.055514
twfl_compact_crossings,max_delays_ns,23.07
twfl_compact_crossings,multicycles,3
twfl_compact_crossings,period_ns,7.69
twfl_compact_crossings,power_mw,6.26846
twfl_compact_crossings,search_overhead_cycles,119
twfl_compact_crossings,setup_slack_ns,0.503964
twfl_compact_crossings,synth_cells,43021
twfl_compact_crossings,timed_endpoints,32241
twfl_compact_crossings,wire_length_um,2.6522e+06
twfl_crossings,bench_lanes,8
twfl_crossings,bench_search_cycles,12402
twfl_crossings,bench_trigger_latency_cycles,7
twfl_crossings,cell_area_um2,918364
twfl_crossings,core_area_um2,3.06558e+06
twfl_crossings,die_area_um2,3.11257e+06
twfl_crossings,excepted_endpoints,16
twfl_crossings,exceptions,8
twfl_crossings,hold_slack_ns,0.042178
twfl_crossings,max_delays_ns,23.07
twfl_crossings,period_ns,7.69
twfl_crossings,power_mw,6.31625
twfl_crossings,search_overhead_cycles,114
twfl_crossings,setup_slack_ns,0.118707
twfl_crossings,synth_cells,43512
twfl_crossings,timed_endpoints,33877
twfl_crossings,wire_length_um,2.88803e+06
