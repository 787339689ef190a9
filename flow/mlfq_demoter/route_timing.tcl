# Timing and clock report of the routed block

set ::env(ROUTE_STEM) [expr {[info exists ::env(ROUTE_STEM)] ? $::env(ROUTE_STEM) : "5_route"}]
source [file join [file dirname [info script]] route_load.tcl]
set report $::env(REPORTS_DIR)/$::env(ROUTE_STEM)_timing_[join $::env(CORNERS) _].rpt
puts "route: report $report"

# Clock latency of a pin at one corner, by its late arrival before derate
proc clock_latency {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "route: no rising core_clk arrival at $pin in the $scene corner"
    }
    return [expr {$late / $::env(CLOCK_LATE_DERATE)}]
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Worst paths of each corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Sort the core registers: the top's own, those that meet a partition pin
# across the interface, and the macros
set block [ord::get_db_block]
set partition_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mlfq_partition"} {
        lappend partition_pins [$inst getName]/core_clk
    } elseif {[$master isBlock]} {
        lappend sram_pins [$inst getName]/clk
    }
}
set register_pins {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro] && [get_property $pin lib_pin_name] eq "CLK"} {
        lappend register_pins [get_full_name $pin]
    }
}
set interface {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlfq_partition"} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[string match {result_*} $name] || [string match {desc_*} $name] || [string match {scan_*} $name] || $name eq "core_clk"} continue
        set pin [get_pins [$inst getName]/$name]
        if {[$iterm isOutputSignal]} {
            set ends [get_fanout -from $pin -flat -endpoints_only -only_cells]
        } else {
            set ends [get_fanin -to $pin -flat -startpoints_only -only_cells]
        }
        foreach cell $ends {
            set master [[ord::get_db] findMaster [get_property $cell ref_name]]
            if {$master ne "NULL" && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                dict set interface [get_full_name $cell]/CLK 1
            }
        }
    }
}
set interface [lsearch -all -inline -exact -not [dict keys $interface] {}]
puts "route: [llength $register_pins] top registers, [llength $interface] of them at the partition interface"

# Latency at each corner
set channel [open $report a]
foreach scene $::env(CORNERS) {
    set partition [lmap pin $partition_pins {clock_latency $pin $scene}]
    set registers [lmap pin $register_pins {clock_latency $pin $scene}]
    set interface_values [lmap pin $interface {clock_latency $pin $scene}]
    set sram [lmap pin $sram_pins {clock_latency $pin $scene}]
    lassign [spread $partition] partition_min partition_mean partition_max
    lassign [spread $registers] register_min register_mean register_max
    lassign [spread $interface_values] interface_min interface_mean interface_max
    lassign [spread $sram] sram_min sram_mean sram_max
    foreach line [list \
        [format "clock: %s partition pins %.1f to %.1f ps late (spread %.1f)" $scene $partition_min $partition_max [expr {$partition_max - $partition_min}]] \
        [format "clock: %s top registers %.1f to %.1f ps, mean %.1f (skew %.1f)" $scene $register_min $register_max $register_mean [expr {$register_max - $register_min}]] \
        [format "clock: %s interface registers %.1f to %.1f ps, mean %.1f" $scene $interface_min $interface_max $interface_mean] \
        [format "clock: %s SRAM clock pins %.1f to %.1f ps" $scene $sram_min $sram_max] \
        [format "timing: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]] {
        puts $line
        puts $channel $line
    }
}
close $channel
