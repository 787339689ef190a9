# Demoter block sign-off, settings of every configuration of the level

# The partition's hand-off models carry the 5% derates in every arc, having been timed on the
# routed partition with them, so constraints/mlfq_demoter_models.sdc leaves their cells
# underated here
[timing]
depth_derates = "The mlfq_partition instances are timed through the partition's hand-off Liberty, whose setup, hold and clock-to-output arcs were each timed on the routed partition with its own 5% early and late derates on cells and nets (10% on its register files), so the block sets 1.0 on those cells (constraints/mlfq_demoter_models.sdc) to derate no path twice; the block's own cells and nets keep 5%, and the Liberty checks of both levels hold the models within 2 ps of the layouts (runs/liberty_check.rst)."

# modes
[[mode]]
name = "func"
sdc = ["constraints/mlfq_demoter_func.sdc", "constraints/mlfq_demoter_models.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlfq_demoter_shift.sdc", "constraints/mlfq_demoter_models.sdc"]

# scan shift at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# descriptor, result and register ports keep their budgets in shift mode
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "result*"
modes = ["shift"]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# power at the workload, the four partitions' own included, from release 2.0 on
[[goal]]
figure = "power_mw"
max = 380

# histogram SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# flow table banks inside the partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers"

# register port handshake between mgmt_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.request_level", "u_regfile.ack_level"]
reason = "the four-phase request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.request_address", "u_reg_frontend.request_wdata", "u_reg_frontend.request_write"]
reason = "held stable by the front end while the request level is up; the register file takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data"]
to = ["u_reg_frontend.reg_rdata"]
reason = "held by the register file while the acknowledge level is up; the front end takes it on its synchronized acknowledge"

# scan inputs passed to the partitions
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the partitions' scan chains, whose scan enable is held at 0 in functional mode, so nothing is captured from it"
