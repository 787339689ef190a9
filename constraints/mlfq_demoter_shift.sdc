# Demoter block, scan shift mode

# Units are ps and fF, from the cell libraries.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mgmt_clk
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The histogram SRAMs have a typical view only, so their cells get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Test controls
# Every scan flop takes its scan input and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]
# The test-mode reset bypass holds every synchronized reset inactive in this mode.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports desc*]
set_load 10 [get_ports result*]
set_load 10 [get_ports reg_*]
set_load 10 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set mgmt_reference [at_mean_arrival mgmt_clk]

# Scan ports, chains 0 to 38 on core_clk and chain 39 on mgmt_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_reference -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_reference -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_out]
set_input_delay {*}$mgmt_reference -max 3000 [get_ports {scan_in[39]}]
set_input_delay {*}$mgmt_reference -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$mgmt_reference -max 3000 [get_ports {scan_out[39]}]
set_output_delay {*}$mgmt_reference -min 0 [get_ports {scan_out[39]}]

# Functional ports keep their budgets
set_input_delay {*}$core_reference -max 380 [get_ports desc*]
set_input_delay {*}$core_reference -min 0 [get_ports desc*]
set_output_delay {*}$core_reference -max 475 [get_ports result*]
set_output_delay {*}$core_reference -min 0 [get_ports result*]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt_reference -max 3600 $reg_inputs
set_input_delay {*}$mgmt_reference -min 0 $reg_inputs
set_output_delay {*}$mgmt_reference -max 3600 $reg_outputs
set_output_delay {*}$mgmt_reference -min 0 $reg_outputs

# Resets
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt_reference 0 [get_ports mgmt_rst_n]
# core_rst_n still reaches the synchronizer's asynchronous clear in this mode,
# so its wire keeps the functional bound of one core period.
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# mgmt_rst_n reaches its synchronizer the same way and keeps the same bound.
set_max_delay 952 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports mgmt_rst_n]

# Crossings between mgmt_clk and core_clk
# The clocks stay asynchronous in this mode and every chain keeps to one clock.
# The functional crossings pass two-stage synchronizers or a held register, so
# they keep the functional bound of one core period and have no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The acknowledge level and the held read data, bounded as above.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
