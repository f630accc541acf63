name,figure,value
twfl,bench_lanes,8
twfl,bench_search_cycles,12402
twfl,bench_trigger_latency_cycles,7
twfl,cell_area_um2,869961
twfl,core_area_um2,3.06558e+06
twfl,die_area_um2,3.11257e+06
twfl,excepted_endpoints,8
twfl,exceptions,8
twfl,hold_slack_ns,0.046984
twfl,max_delays_ns,25.53
twfl,period_ns,8.51
twfl,power_mw,7.77693
twfl,search_overhead_cycles,114
twfl,setup_slack_ns,0.32787
twfl,synth_cells,43029
twfl,timed_endpoints,33094
twfl,wire_length_um,3.01302e+06
