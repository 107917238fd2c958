name,figure,value
sdu_chip,bench_event_cycles,448
sdu_chip,bench_sort_latency_cycles,736
sdu_chip,bench_workload_end_ns,5.52031e+06
sdu_chip,bench_workload_start_ns,5.33639e+06
sdu_chip,cell_area_um2,1.18175e+06
sdu_chip,core_area_um2,3.86358e+06
sdu_chip,die_area_um2,7.24686e+06
sdu_chip,excepted_endpoints,6162
sdu_chip,exceptions,25
sdu_chip,hold_slack_ns,0.094404
sdu_chip,max_delays_ns,53.333
sdu_chip,multicycles,3
sdu_chip,period_ns,8.333
sdu_chip,power_mw,91.1314
sdu_chip,setup_slack_ns,0.09929
sdu_chip,synth_cells,55731
sdu_chip,timed_endpoints,57758
sdu_chip,wire_length_um,4.08465e+06
