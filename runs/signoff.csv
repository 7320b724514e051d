name,figure,value
dmp_part,bench_candidates_per_element,8
dmp_part,bench_cycles,2127
dmp_part,bench_read_latency_cycles,13
dmp_part,bench_symbols_per_cycle,4
dmp_part,cell_area_um2,4872.29
dmp_part,core_area_um2,11787.6
dmp_part,die_area_um2,12317.2
dmp_part,excepted_endpoints,360
dmp_part,exceptions,6
dmp_part,hold_slack_ns,0.009667
dmp_part,max_delays_ns,0.969697
dmp_part,period_ns,0.969697
dmp_part,power_mw,29.0457
dmp_part,read_latency_over_k,5
dmp_part,setup_slack_ns,0.070834
dmp_part,synth_cells,24672
dmp_part,timed_endpoints,30688
dmp_part,wire_length_um,196732
dmp_part_eco1,bench_candidates_per_element,8
dmp_part_eco1,bench_cycles,2127
dmp_part_eco1,bench_read_latency_cycles,13
dmp_part_eco1,bench_symbols_per_cycle,4
dmp_part_eco1,cell_area_um2,4872.29
dmp_part_eco1,core_area_um2,11787.6
dmp_part_eco1,die_area_um2,12317.2
dmp_part_eco1,excepted_endpoints,360
dmp_part_eco1,exceptions,6
dmp_part_eco1,hold_slack_ns,0.00967
dmp_part_eco1,max_delays_ns,0.969697
dmp_part_eco1,period_ns,0.969697
dmp_part_eco1,power_mw,29.0452
dmp_part_eco1,read_latency_over_k,5
dmp_part_eco1,setup_slack_ns,0.070834
dmp_part_eco1,synth_cells,24819
dmp_part_eco1,timed_endpoints,30688
dmp_part_eco1,wire_length_um,196989
dmp_top,bench_cycles,3395
dmp_top,bench_symbols_per_cycle,32
dmp_top,cell_area_um2,4395
dmp_top,core_area_um2,14347
dmp_top,die_area_um2,124230
dmp_top,excepted_endpoints,366
dmp_top,exceptions,12
dmp_top,hold_slack_ns,0.006723
dmp_top,max_delays_ns,10.9697
dmp_top,period_ns,0.969697
dmp_top,power_mw,251.934
dmp_top,setup_slack_ns,0.157383
dmp_top,synth_cells,18514
dmp_top,timed_endpoints,33174
dmp_top,wire_length_um,305525
dmp_top_eco1,bench_cycles,3395
dmp_top_eco1,bench_symbols_per_cycle,32
dmp_top_eco1,cell_area_um2,4395
dmp_top_eco1,core_area_um2,14347
dmp_top_eco1,die_area_um2,124230
dmp_top_eco1,excepted_endpoints,366
dmp_top_eco1,exceptions,12
dmp_top_eco1,hold_slack_ns,0.006723
dmp_top_eco1,max_delays_ns,10.9697
dmp_top_eco1,period_ns,0.969697
dmp_top_eco1,power_mw,251.852
dmp_top_eco1,setup_slack_ns,0.157383
dmp_top_eco1,synth_cells,18514
dmp_top_eco1,timed_endpoints,33174
dmp_top_eco1,wire_length_um,305525
