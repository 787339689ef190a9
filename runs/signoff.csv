name,figure,value
mlfq_demoter,bench_accept_pct,100
mlfq_demoter,bench_capacity_pct,100
mlfq_demoter,bench_cycles,6275
mlfq_demoter,bench_latency_max_cycles,12
mlfq_demoter,bench_latency_min_cycles,12
mlfq_demoter,bench_mdesc_per_s,1050.4
mlfq_demoter,cell_area_um2,3630.62
mlfq_demoter,core_area_um2,73784.8
mlfq_demoter,die_area_um2,76116.7
mlfq_demoter,excepted_endpoints,2572
mlfq_demoter,exceptions,22
mlfq_demoter,hold_slack_ns,0.003735
mlfq_demoter,max_delays_ns,0.952
mlfq_demoter,period_ns,0.952
mlfq_demoter,power_mw,288.628
mlfq_demoter,setup_slack_ns,0.008636
mlfq_demoter,synth_cells,15975
mlfq_demoter,timed_endpoints,22344
mlfq_demoter,wire_length_um,241974
mlfq_demoter_eco,bench_accept_pct,100
mlfq_demoter_eco,bench_capacity_pct,100
mlfq_demoter_eco,bench_cycles,6275
mlfq_demoter_eco,bench_latency_max_cycles,12
mlfq_demoter_eco,bench_latency_min_cycles,12
mlfq_demoter_eco,bench_mdesc_per_s,1050.4
mlfq_demoter_eco,cell_area_um2,3633.54
mlfq_demoter_eco,core_area_um2,73784.8
mlfq_demoter_eco,die_area_um2,76116.7
mlfq_demoter_eco,excepted_endpoints,2576
mlfq_demoter_eco,exceptions,22
mlfq_demoter_eco,hold_slack_ns,0.003607
mlfq_demoter_eco,max_delays_ns,0.952
mlfq_demoter_eco,period_ns,0.952
mlfq_demoter_eco,power_mw,288.636
mlfq_demoter_eco,setup_slack_ns,0.008631
mlfq_demoter_eco,synth_cells,15916
mlfq_demoter_eco,timed_endpoints,22356
mlfq_demoter_eco,wire_length_um,243338
mlfq_partition,bench_accept_pct,100
mlfq_partition,bench_capacity_pct,100
mlfq_partition,bench_cycles,6275
mlfq_partition,bench_latency_max_cycles,12
mlfq_partition,bench_latency_min_cycles,12
mlfq_partition,bench_mdesc_per_s,1050.4
mlfq_partition,cell_area_um2,2592.51
mlfq_partition,core_area_um2,11020.8
mlfq_partition,die_area_um2,11488.3
mlfq_partition,excepted_endpoints,0
mlfq_partition,exceptions,4
mlfq_partition,hold_slack_ns,0.011953
mlfq_partition,period_ns,0.952
mlfq_partition,power_mw,62.43
mlfq_partition,setup_slack_ns,0.027087
mlfq_partition,synth_cells,12027
mlfq_partition,timed_endpoints,17002
mlfq_partition,wire_length_um,166944
