name,figure,value
dmp_part,bench_candidates_per_element,8
dmp_part,bench_cycles,2127
dmp_part,bench_read_latency_cycles,13
dmp_part,bench_symbols_per_cycle,4
dmp_part,cell_area_um2,4811.06
dmp_part,core_area_um2,11787.6
dmp_part,die_area_um2,12317.2
dmp_part,excepted_endpoints,360
dmp_part,exceptions,6
dmp_part,hold_slack_ns,0.01119
dmp_part,max_delays_ns,0.969697
dmp_part,period_ns,0.969697
dmp_part,power_mw,64.8652
dmp_part,read_latency_over_k,5
dmp_part,setup_slack_ns,0.063031
dmp_part,synth_cells,24832
dmp_part,timed_endpoints,30578
dmp_part,wire_length_um,194558
