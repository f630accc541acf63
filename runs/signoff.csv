name,figure,value
twfl,bench_lanes,8
twfl,bench_search_cycles,12402
twfl,bench_trigger_latency_cycles,7
twfl,cell_area_um2,896110
twfl,core_area_um2,3.06558e+06
twfl,die_area_um2,3.11257e+06
twfl,excepted_endpoints,16
twfl,exceptions,8
twfl,hold_slack_ns,0.05701
twfl,max_delays_ns,25.53
twfl,period_ns,8.51
twfl,power_mw,7.32418
twfl,search_overhead_cycles,114
twfl,setup_slack_ns,0.281394
twfl,synth_cells,42721
twfl,timed_endpoints,33049
twfl,wire_length_um,2.84235e+06
