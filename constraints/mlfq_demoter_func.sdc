# Demoter block, functional mode

# Units are ps and fF, from the cell libraries.

# core_clk
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mgmt_clk
create_clock -name mgmt_clk -period 8000 [get_ports mgmt_clk]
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
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]
# The test-mode reset bypass is off in this mode.
set_case_analysis 0 [get_ports scan_mode]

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

# Measure the core tree at each corner of the session
if {[catch {mean_clock_arrival core_clk} core_insertion]} {
    set core_insertion [lmap corner $::env(CORNERS) {mean_clock_arrival core_clk $corner}]
}

# The parser and the traffic manager clock their boundary flops 650 ps after
# their clock pins, and the budgets below count from this block's mean register
# arrival m. A descriptor therefore leaves the parser 650 - m after the reference
# (input -max 380 + 650 - m) and a result must hold until 650 - m after it
# (output -min -(650 - m)). With ideal clocks m is 0 and no offset is taken. The
# offset never goes below 0, so the budgets are never looser than 380 ps in and
# 0 ps of hold out. Where the session holds several corners, the input takes m
# of the slowest and the output m of the fastest, as each corner alone would
# give at its binding check.
set input_offset 0.0
set output_offset 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built && [tcl::mathfunc::max {*}$core_insertion] > 0} {
    set input_offset [expr {max(0.0, 650.0 - [tcl::mathfunc::max {*}$core_insertion])}]
    set output_offset [expr {max(0.0, 650.0 - [tcl::mathfunc::min {*}$core_insertion])}]
}
puts [format "constraints: core_clk mean insertion %s ps, input offset %.1f ps, output offset %.1f ps" \
    [lmap value $core_insertion {format %.1f $value}] $input_offset $output_offset]

# Descriptors from the parser
set_input_delay {*}$core_reference -max [expr {380.0 + $input_offset}] [get_ports desc*]
set_input_delay {*}$core_reference -min 0 [get_ports desc*]

# Results to the traffic manager
set_output_delay {*}$core_reference -max 475 [get_ports result*]
set_output_delay {*}$core_reference -min [expr {-$output_offset}] [get_ports result*]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt_reference -max 3600 $reg_inputs
set_input_delay {*}$mgmt_reference -min 0 $reg_inputs
set_output_delay {*}$mgmt_reference -max 3600 $reg_outputs
set_output_delay {*}$mgmt_reference -min 0 $reg_outputs

# Scan ports, chains 0 to 38 on core_clk and chain 39 on mgmt_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference 0 [get_ports $core_scan_in]
set_output_delay {*}$core_reference 0 [get_ports $core_scan_out]
set_input_delay {*}$mgmt_reference 0 [get_ports {scan_in[39]}]
set_output_delay {*}$mgmt_reference 0 [get_ports {scan_out[39]}]

# scan_in reaches only the scan inputs of flops, which take it while scan_en is
# high, never in this mode. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
# scan_out carries the last flop of each chain and is read only in shift mode.
# Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]

# Resets
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt_reference 0 [get_ports mgmt_rst_n]
# core_rst_n asserts asynchronously and is released through a two-stage
# synchronizer, so its wire is bounded to one core period instead of timed to an edge.
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# mgmt_rst_n has the same synchronizer, and gets the same bound as the crossings.
set_max_delay 952 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports mgmt_rst_n]

# Crossings between mgmt_clk and core_clk
# The clocks are asynchronous. The request and acknowledge levels cross through
# two-stage synchronizers, and the read data is held while acknowledge is high,
# so every crossing is bounded to one core period and none has a hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The acknowledge level and the held read data, bounded as above.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
