name,figure,value
mlfq_demoter,bench_accept_pct,100
mlfq_demoter,bench_capacity_pct,100
mlfq_demoter,bench_cycles,6275
mlfq_demoter,bench_latency_max_cycles,12
mlfq_demoter,bench_latency_min_cycles,12
mlfq_demoter,bench_mdesc_per_s,1050.4
mlfq_demoter,cell_area_um2,3797.78
mlfq_demoter,core_area_um2,73784.8
mlfq_demoter,die_area_um2,76116.7
mlfq_demoter,excepted_endpoints,2576
mlfq_demoter,exceptions,22
mlfq_demoter,hold_slack_ns,0.004309
mlfq_demoter,max_delays_ns,0.952
mlfq_demoter,period_ns,0.952
mlfq_demoter,power_mw,288.552
mlfq_demoter,setup_slack_ns,0.011639
mlfq_demoter,synth_cells,15974
mlfq_demoter,timed_endpoints,22356
mlfq_demoter,wire_length_um,228507
mlfq_demoter_metal,bench_accept_pct,100
mlfq_demoter_metal,bench_capacity_pct,100
mlfq_demoter_metal,bench_cycles,6275
mlfq_demoter_metal,bench_latency_max_cycles,12
mlfq_demoter_metal,bench_latency_min_cycles,12
mlfq_demoter_metal,bench_mdesc_per_s,1050.4
mlfq_demoter_metal,cell_area_um2,3797.78
mlfq_demoter_metal,core_area_um2,73784.8
mlfq_demoter_metal,die_area_um2,76116.7
mlfq_demoter_metal,excepted_endpoints,2576
mlfq_demoter_metal,exceptions,22
mlfq_demoter_metal,hold_slack_ns,0.004309
mlfq_demoter_metal,max_delays_ns,0.952
mlfq_demoter_metal,period_ns,0.952
mlfq_demoter_metal,power_mw,288.55
mlfq_demoter_metal,setup_slack_ns,0.011638
mlfq_demoter_metal,synth_cells,15976
mlfq_demoter_metal,timed_endpoints,22356
mlfq_demoter_metal,wire_length_um,228509
mlfq_partition,bench_accept_pct,100
mlfq_partition,bench_capacity_pct,100
mlfq_partition,bench_cycles,6275
mlfq_partition,bench_latency_max_cycles,12
mlfq_partition,bench_latency_min_cycles,12
mlfq_partition,bench_mdesc_per_s,1050.4
mlfq_partition,cell_area_um2,2633.31
mlfq_partition,core_area_um2,11020.8
mlfq_partition,die_area_um2,11488.3
mlfq_partition,excepted_endpoints,0
mlfq_partition,exceptions,4
mlfq_partition,hold_slack_ns,0.011265
mlfq_partition,period_ns,0.952
mlfq_partition,power_mw,62.3749
mlfq_partition,setup_slack_ns,0.031176
mlfq_partition,synth_cells,12027
mlfq_partition,timed_endpoints,17002
mlfq_partition,wire_length_um,166281
mlfq_partition_metal,bench_accept_pct,100
mlfq_partition_metal,bench_capacity_pct,100
mlfq_partition_metal,bench_cycles,6275
mlfq_partition_metal,bench_latency_max_cycles,12
mlfq_partition_metal,bench_latency_min_cycles,12
mlfq_partition_metal,bench_mdesc_per_s,1050.4
mlfq_partition_metal,cell_area_um2,2633.31
mlfq_partition_metal,core_area_um2,11020.8
mlfq_partition_metal,die_area_um2,11488.3
mlfq_partition_metal,excepted_endpoints,0
mlfq_partition_metal,exceptions,4
mlfq_partition_metal,hold_slack_ns,0.011265
mlfq_partition_metal,period_ns,0.952
mlfq_partition_metal,power_mw,62.3748
mlfq_partition_metal,setup_slack_ns,0.031177
mlfq_partition_metal,synth_cells,12018
mlfq_partition_metal,timed_endpoints,17002
mlfq_partition_metal,wire_length_um,166331
