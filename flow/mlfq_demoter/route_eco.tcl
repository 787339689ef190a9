# Timing ECO on the routed database

set ::env(ROUTE_STEM) $::env(ECO_IN)
source [file join [file dirname [info script]] route_load.tcl]
source [file join [file dirname [info script]] cts_clock.tcl]
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(ECO_OUT)

# Note where every cell stands, to find what the ECO changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Even out the halves of the trunk and tune the delay at the port again on the
# routed tree, so that the partition pins come as close to their limit as the
# routed wires allow
if {"slow" in $::env(CORNERS)} {
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mlfq_partition"} {
            lappend taps [get_pins [$inst getName]/core_clk]
        }
    }
    balance_trunk routed
    tune_root_delay $taps $::env(CLOCK_PARTITION_LIMIT) routed

    # Clock the interface registers early within the register tree
    speed_interface_leaves

    # Put the register tree back at its place behind the pins
    set target [expr {[partition_latency $taps] + $::env(CLOCK_REGISTER_OFFSET)}]
    tune_register_delay $target [expr {$target + $::env(CLOCK_REGISTER_LAG)}] routed
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Repair slew, capacitance and fanout on the extracted routes, which the
# estimates of the earlier repairs can miss by a few percent. The margin keeps
# the slew a little under the limit. The scan controls are freed meanwhile,
# because the functional constraints hold them at 0 and would hide the slew
# of the scan enable tree, which sign-off judges in both modes.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 5 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Report each corner of the session before repair
foreach scene $::env(CORNERS) {
    puts [format "eco: %s before, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Cure every hold miss, also where it costs setup: a hold miss fails at any
# clock, a setup miss only at full speed. Then repair setup to a margin, since
# the port paths meet by a few ps once the tree is set.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -verbose

# The own flat check times the scan inputs from the mean register arrival of the
# whole block, partitions included, which lies about 50 ps before the top's, and a
# chain's head can stand late in the strip's tree. Their hold is therefore repaired
# as if they launched ECO_SCAN_HOLD_MARGIN ps earlier, and the constraint is then
# put back. Shift leaves them nanoseconds of setup.
set scan_reference [at_mean_arrival core_clk]
set scan_names {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend scan_names "scan_in\[$chain\]"
}
set scan_inputs [get_ports $scan_names]
set_input_delay {*}$scan_reference -min -$::env(ECO_SCAN_HOLD_MARGIN) $scan_inputs
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -verbose
set_input_delay {*}$scan_reference -min 0 $scan_inputs
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
foreach scene $::env(CORNERS) {
    puts [format "eco: %s after, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
detailed_placement
check_placement -verbose

# Take the wires off every net whose cells are new, moved or changed, so that
# the router joins their pins afresh
set touched [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[string match FILLER* [lindex $now 0]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route, fill the rows again and join the supplies
if {[dict size $touched]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $output.odb
write_sdc $output.sdc
