name,figure,value
arbutus_rsu,bench_idle_end_ns,9393.8
arbutus_rsu,bench_idle_start_ns,8414
arbutus_rsu,bench_multipliers,2
arbutus_rsu,bench_round_robin_tests_per_kcycle,1153.5
arbutus_rsu,bench_tests_per_kcycle,1333
arbutus_rsu,bench_workload_end_ns,7496.5
arbutus_rsu,bench_workload_start_ns,2979.7
arbutus_rsu,cell_area_um2,5995.28
arbutus_rsu,core_area_um2,207492
arbutus_rsu,die_area_um2,209591
arbutus_rsu,excepted_endpoints,304
arbutus_rsu,exceptions,14
arbutus_rsu,hold_slack_ns,0.003367
arbutus_rsu,lane_utilization,0.99975
arbutus_rsu,max_delays_ns,0.98
arbutus_rsu,period_ns,0.98
arbutus_rsu,power_mw,268.315
arbutus_rsu,setup_slack_ns,0.01303
arbutus_rsu,synth_cells,39052
arbutus_rsu,timed_endpoints,33096
arbutus_rsu,wire_length_um,745028
rsu_slice,bench_idle_end_ns,9393.8
rsu_slice,bench_idle_start_ns,8414
rsu_slice,bench_multipliers,2
rsu_slice,bench_round_robin_tests_per_kcycle,1153.5
rsu_slice,bench_tests_per_kcycle,1333
rsu_slice,bench_workload_end_ns,7496.5
rsu_slice,bench_workload_start_ns,2979.7
rsu_slice,cell_area_um2,8467.79
rsu_slice,core_area_um2,19950.6
rsu_slice,die_area_um2,21215.4
rsu_slice,excepted_endpoints,0
rsu_slice,exceptions,2
rsu_slice,hold_slack_ns,0.006156
rsu_slice,period_ns,0.98
rsu_slice,power_mw,37.4616
rsu_slice,setup_slack_ns,0.017699
rsu_slice,synth_cells,55478
rsu_slice,timed_endpoints,44763
rsu_slice,wire_length_um,343209
rsu_slice_eco940,bench_idle_end_ns,9393.8
rsu_slice_eco940,bench_idle_start_ns,8414
rsu_slice_eco940,bench_multipliers,2
rsu_slice_eco940,bench_round_robin_tests_per_kcycle,1153.5
rsu_slice_eco940,bench_tests_per_kcycle,1333
rsu_slice_eco940,bench_workload_end_ns,7496.5
rsu_slice_eco940,bench_workload_start_ns,2979.7
rsu_slice_eco940,cell_area_um2,8824.44
rsu_slice_eco940,core_area_um2,19950.6
rsu_slice_eco940,die_area_um2,21215.4
rsu_slice_eco940,excepted_endpoints,0
rsu_slice_eco940,exceptions,2
rsu_slice_eco940,hold_slack_ns,0.00651
rsu_slice_eco940,period_ns,0.94
rsu_slice_eco940,power_mw,39.1721
rsu_slice_eco940,setup_slack_ns,0.016018
rsu_slice_eco940,synth_cells,57656
rsu_slice_eco940,timed_endpoints,47933
rsu_slice_eco940,wire_length_um,352780
