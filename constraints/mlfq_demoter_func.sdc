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

# Measure the core tree at each corner of the session. A session of one
# corner takes its role from sign-off, or from the flow's corner list.
if {[catch {mean_clock_arrival core_clk} value]} {
    set core_insertion [dict create]
    foreach corner $::env(CORNERS) {
        dict set core_insertion $corner [mean_clock_arrival core_clk $corner]
    }
} else {
    set role slow
    if {[info exists ::env(SIGNOFF_ROLE)]} {
        set role $::env(SIGNOFF_ROLE)
    } elseif {[info exists ::env(CORNERS)]} {
        set role [lindex $::env(CORNERS) 0]
    }
    set core_insertion [dict create $role $value]
}

# The parser and the traffic manager clock their boundary flops 650 ps after
# their clock pins at the slow corner, and the budgets below count from this
# block's mean register arrival m. A descriptor therefore leaves the parser
# 650 - m after the reference (input -max 380 + 650 - m) and a result must
# hold until 650 - m after it (output -min -(650 - m)). The neighbours are
# built in the same process and balanced to the same figure, so at a faster
# corner their insertion is 650 ps scaled by this block's own ratio m / m_slow,
# not 650 ps itself. With ideal clocks m is 0 and no offset is taken, and the
# offset never goes below 0.
#
# A session without the slow corner takes the ratio from the routed tree
# below, which moves far less between layouts than m itself. The flow passes
# the measured m_slow instead, and a session with the slow corner measures it.
set core_insertion_ratio [dict create slow 1.0 typical 0.727 fast 0.572]
set core_slow_insertion ""
if {[dict exists $core_insertion slow] && [dict get $core_insertion slow] > 0} {
    set core_slow_insertion [dict get $core_insertion slow]
} elseif {[info exists ::env(CORE_SLOW_INSERTION)]} {
    set core_slow_insertion $::env(CORE_SLOW_INSERTION)
}
set core_offset [dict create]
dict for {corner insertion} $core_insertion {
    set offset 0.0
    if {[info exists ::clock_tree_built] && $::clock_tree_built && $insertion > 0} {
        set ratio [dict get $core_insertion_ratio $corner]
        if {$core_slow_insertion ne ""} {
            set measured [expr {$insertion / $core_slow_insertion}]
            if {abs($measured - $ratio) > 0.01} {
                puts [format "constraints: %s insertion is %.3f of the slow one, %.3f recorded above" $corner $measured $ratio]
            }
            set ratio $measured
        }
        set offset [expr {max(0.0, 650.0 * $ratio - $insertion)}]
    }
    dict set core_offset $corner $offset
}

# SDC delays cannot differ by corner, so a session of several corners gives
# the input the offset of its slowest corner and the output that of its
# fastest, as each corner alone would give at its binding check.
set slowest ""
set fastest ""
foreach role {fast typical slow} {
    if {[dict exists $core_offset $role]} {
        set slowest $role
        if {$fastest eq ""} {
            set fastest $role
        }
    }
}
if {$slowest eq ""} {
    set slowest [lindex [dict keys $core_offset] 0]
    set fastest $slowest
}
set input_offset [dict get $core_offset $slowest]
set output_offset [dict get $core_offset $fastest]
puts [format "constraints: core_clk mean insertion %s ps, input offset %.1f ps, output offset %.1f ps" \
    [dict map {corner value} $core_insertion {format %.1f $value}] $input_offset $output_offset]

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
