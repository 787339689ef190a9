# Kumara-MLFQ demoter block: the specification's limits
kind = "block"
kit = "asap7"

# planned 28,000 cells of the top's own; ceiling at twice that
cells = 56000

# 3% per rail shared between levels: 2.0% at the top
[limits]
ir_drop_pct = 2.0

# top routes on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop
[power]
macro_mw.fakeram7_256x32 = 1.6

# bound on the register port and reset crossings
[timing]
max_delay_ns = 0.952

# core and management clocks, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# descriptors from the abutting parser
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# results to the traffic manager across a channel
[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# register port on the management clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# one descriptor every cycle, at least 1.0 G descriptors/s per partition
[[goal]]
figure = "bench_mdesc_per_s"
min = 1000

[[goal]]
figure = "bench_accept_pct"
min = 100

# fixed 12-cycle latency from pin to pin, over every run
[[goal]]
figure = "bench_min_latency_min_cycles"
min = 12

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 12

# every way of every set holds a flow
[[goal]]
figure = "bench_capacity_pct"
min = 100

# outline fixed at RTL freeze: 385.1 x 197.6 um, four partitions and the strip, about 2:1
[[goal]]
figure = "die_area_um2"
max = 76200
