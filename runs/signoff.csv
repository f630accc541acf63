name,figure,value
twfl,bench_lanes,8
twfl,bench_search_cycles,12402
twfl,bench_trigger_latency_cycles,7
twfl,cell_area_um2,896110
twfl,core_area_um2,3.06558e+06
twfl,die_area_um2,3.11257e+06
twfl,excepted_endpoints,16
twfl,exceptions,8
twfl,hold_slack_ns,0.057969
twfl,max_delays_ns,25.53
twfl,period_ns,8.51
twfl,power_mw,7.32201
twfl,search_overhead_cycles,114
twfl,setup_slack_ns,0.283786
twfl,synth_cells,43100
twfl,timed_endpoints,33031
twfl,wire_length_um,2.82898e+06
