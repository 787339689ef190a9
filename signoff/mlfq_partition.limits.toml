# Kumara-MLFQ flow partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 63,000 cells; ceiling at twice that
cells = 126000

# 3% per rail shared between levels: 1.0% inside the partition
[limits]
ir_drop_pct = 1.0

# partitions route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for the static drop
[power]
macro_mw.fakeregfile_64x64 = 1.2

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# one descriptor every cycle, at least 1.0 G descriptors/s per partition
[[goal]]
figure = "bench_mdesc_per_s"
min = 1000

[[goal]]
figure = "bench_accept_pct"
min = 100

# every way of every set holds a flow
[[goal]]
figure = "bench_capacity_pct"
min = 100

# outline fixed at RTL freeze: 87.912 x 130.680 um, from 63% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 11500
