name,figure,value
dmp_part,bench_candidates_per_element,8
dmp_part,bench_cycles,2127
dmp_part,bench_read_latency_cycles,13
dmp_part,bench_symbols_per_cycle,4
dmp_part,cell_area_um2,4682.61
dmp_part,core_area_um2,11787.6
dmp_part,die_area_um2,12317.2
dmp_part,excepted_endpoints,366
dmp_part,exceptions,7
dmp_part,hold_slack_ns,0.009789
dmp_part,max_delays_ns,6.43939
dmp_part,period_ns,0.969697
dmp_part,power_mw,27.6037
dmp_part,read_latency_over_k,5
dmp_part,setup_slack_ns,0.198665
dmp_part,synth_cells,22970
dmp_part,timed_endpoints,32022
dmp_part,wire_length_um,182305
dmp_part_1200,bench_candidates_per_element,8
dmp_part_1200,bench_cycles,2318
dmp_part_1200,bench_read_latency_cycles,13
dmp_part_1200,bench_symbols_per_cycle,4
dmp_part_1200,cell_area_um2,4682.61
dmp_part_1200,core_area_um2,11787.6
dmp_part_1200,die_area_um2,12317.2
dmp_part_1200,excepted_endpoints,366
dmp_part_1200,exceptions,7
dmp_part_1200,hold_slack_ns,0.009789
dmp_part_1200,max_delays_ns,6.16667
dmp_part_1200,period_ns,0.833333
dmp_part_1200,power_mw,30.8841
dmp_part_1200,read_latency_over_k,5
dmp_part_1200,setup_slack_ns,0.068831
dmp_part_1200,synth_cells,22970
dmp_part_1200,timed_endpoints,32022
dmp_part_1200,wire_length_um,182305
dmp_top,bench_cycles,3395
dmp_top,bench_symbols_per_cycle,32
dmp_top,cell_area_um2,4367.41
dmp_top,core_area_um2,14347
dmp_top,die_area_um2,124230
dmp_top,excepted_endpoints,402
dmp_top,exceptions,12
dmp_top,hold_slack_ns,0.00432
dmp_top,max_delays_ns,10.9697
dmp_top,period_ns,0.969697
dmp_top,power_mw,232.697
dmp_top,setup_slack_ns,0.207449
dmp_top,synth_cells,18601
dmp_top,timed_endpoints,33184
dmp_top,wire_length_um,313548
dmp_top_1200,bench_cycles,3577
dmp_top_1200,bench_symbols_per_cycle,32
dmp_top_1200,cell_area_um2,4367.41
dmp_top_1200,core_area_um2,14347
dmp_top_1200,die_area_um2,124230
dmp_top_1200,excepted_endpoints,402
dmp_top_1200,exceptions,12
dmp_top_1200,hold_slack_ns,0.00432
dmp_top_1200,max_delays_ns,10.8333
dmp_top_1200,period_ns,0.833333
dmp_top_1200,power_mw,260.349
dmp_top_1200,setup_slack_ns,0.071085
dmp_top_1200,synth_cells,18601
dmp_top_1200,timed_endpoints,33184
dmp_top_1200,wire_length_um,313548
