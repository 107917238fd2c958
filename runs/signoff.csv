name,figure,value
sdu_chip,bench_event_cycles,448
sdu_chip,bench_sort_latency_cycles,737
sdu_chip,bench_workload_end_ns,5.52033e+06
sdu_chip,bench_workload_start_ns,5.33641e+06
sdu_chip,cell_area_um2,1.20231e+06
sdu_chip,core_area_um2,3.86358e+06
sdu_chip,die_area_um2,7.24686e+06
sdu_chip,excepted_endpoints,6592
sdu_chip,exceptions,26
sdu_chip,hold_slack_ns,0.089006
sdu_chip,max_delays_ns,99.666
sdu_chip,multicycles,3
sdu_chip,period_ns,8.333
sdu_chip,power_mw,97.0688
sdu_chip,setup_slack_ns,0.176121
sdu_chip,synth_cells,55759
sdu_chip,timed_endpoints,65939
sdu_chip,wire_length_um,4.089e+06
sdu_chip_eco,bench_event_cycles,448
sdu_chip_eco,bench_sort_latency_cycles,737
sdu_chip_eco,bench_workload_end_ns,5.52033e+06
sdu_chip_eco,bench_workload_start_ns,5.33641e+06
sdu_chip_eco,cell_area_um2,1.20845e+06
sdu_chip_eco,core_area_um2,3.86358e+06
sdu_chip_eco,die_area_um2,7.24686e+06
sdu_chip_eco,excepted_endpoints,6424
sdu_chip_eco,exceptions,26
sdu_chip_eco,hold_slack_ns,0.042182
sdu_chip_eco,max_delays_ns,99.666
sdu_chip_eco,multicycles,3
sdu_chip_eco,period_ns,8.333
sdu_chip_eco,power_mw,97.0938
sdu_chip_eco,setup_slack_ns,0.070552
sdu_chip_eco,synth_cells,56191
sdu_chip_eco,timed_endpoints,65855
sdu_chip_eco,wire_length_um,4.26535e+06
