# Flow partition sign-off, settings of every configuration of the level

# modes
[[mode]]
name = "func"
sdc = ["constraints/mlfq_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlfq_partition_shift.sdc"]

# descriptors: 380 ps outside the block and 40 ps of top wire
[[timing.port]]
name = "desc_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# results: 475 ps outside the block and 50 ps of top wire
[[timing.port]]
name = "result_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.525]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# registered interface to the top: 38% of the period on each side
[[timing.port]]
name = "thr_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "epoch_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "final_hold"
modes = ["func", "shift"]
input_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "final_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "stat_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan shift at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan ports in functional mode, where they stay constrained like the registered interface
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# the clock pin and anything else
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# power at the workload, with the register files' clocks gated from release 2.0 on
[[goal]]
figure = "power_mw"
max = 85

# flow table banks
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# histogram SRAMs of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# descriptor bits that the demoter carries but never reads
[[allow]]
what = "unread_input"
names = ["desc_data[137]", "desc_data[139]", "desc_data[140]", "desc_data[141]", "desc_data[142]", "desc_data[143]"]
reason = "of the TCP flags only FIN (bit 136) and RST (bit 138) mark a flow finished; the other flag bits are part of the descriptor format and unused here"
