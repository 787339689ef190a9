name,figure,value
mlfq_demoter,bench_accept_pct,100
mlfq_demoter,bench_capacity_pct,100
mlfq_demoter,bench_cycles,6275
mlfq_demoter,bench_latency_max_cycles,12
mlfq_demoter,bench_latency_min_cycles,12
mlfq_demoter,bench_mdesc_per_s,1050.4
mlfq_demoter,cell_area_um2,3637.46
mlfq_demoter,core_area_um2,73784.8
mlfq_demoter,die_area_um2,76116.7
mlfq_demoter,excepted_endpoints,2572
mlfq_demoter,exceptions,22
mlfq_demoter,hold_slack_ns,0.009613
mlfq_demoter,max_delays_ns,0.952
mlfq_demoter,period_ns,0.952
mlfq_demoter,power_mw,621.218
mlfq_demoter,setup_slack_ns,0.00486
mlfq_demoter,synth_cells,15973
mlfq_demoter,timed_endpoints,22344
mlfq_demoter,wire_length_um,239622
mlfq_demoter_eco,bench_accept_pct,100
mlfq_demoter_eco,bench_capacity_pct,100
mlfq_demoter_eco,bench_cycles,6275
mlfq_demoter_eco,bench_latency_max_cycles,12
mlfq_demoter_eco,bench_latency_min_cycles,12
mlfq_demoter_eco,bench_mdesc_per_s,1050.4
mlfq_demoter_eco,cell_area_um2,3640.36
mlfq_demoter_eco,core_area_um2,73784.8
mlfq_demoter_eco,die_area_um2,76116.7
mlfq_demoter_eco,excepted_endpoints,2576
mlfq_demoter_eco,exceptions,22
mlfq_demoter_eco,hold_slack_ns,0.00992
mlfq_demoter_eco,max_delays_ns,0.952
mlfq_demoter_eco,period_ns,0.952
mlfq_demoter_eco,power_mw,621.225
mlfq_demoter_eco,setup_slack_ns,0.007522
mlfq_demoter_eco,synth_cells,16124
mlfq_demoter_eco,timed_endpoints,22356
mlfq_demoter_eco,wire_length_um,241210
mlfq_partition,bench_accept_pct,100
mlfq_partition,bench_capacity_pct,100
mlfq_partition,bench_cycles,6275
mlfq_partition,bench_latency_max_cycles,12
mlfq_partition,bench_latency_min_cycles,12
mlfq_partition,bench_mdesc_per_s,1050.4
mlfq_partition,cell_area_um2,2607.33
mlfq_partition,core_area_um2,11020.8
mlfq_partition,die_area_um2,11488.3
mlfq_partition,excepted_endpoints,0
mlfq_partition,exceptions,4
mlfq_partition,hold_slack_ns,0.011191
mlfq_partition,period_ns,0.952
mlfq_partition,power_mw,145.593
mlfq_partition,setup_slack_ns,0.033922
mlfq_partition,synth_cells,12108
mlfq_partition,timed_endpoints,16922
mlfq_partition,wire_length_um,173644
