# Timing and cell report of one step

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STEM).odb $::env(REPORT_STEM).sdc

# Extract a routed step and read the result at each corner, else estimate from placement
if {[string index $::env(REPORT_STEM) 0] >= 5} {
    source [file join [file dirname [info script]] extract_load.tcl]
    load_extracted $::env(REPORT_STEM)_report
} else {
    estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/$::env(REPORT_STEM)_timing.rpt
puts "report: $report"

# Worst paths by group, with the slow corner's setup and both corners' hold
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set block [ord::get_db_block]
set counts [dict create]
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind [expr {[$master isBlock] ? "macro" : [regexp {_ASAP7_75t_(\w+)$} $name -> vt] ? $vt : "other"}]
    if {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    }
    dict incr counts $kind
    if {![$master isBlock] && $kind ne "fill"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + ([dict exists $counts SL] ? [dict get $counts SL] : 0)}]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set summary [format "summary: %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps, %d cells (%.1f%% SLVT), %.0f um2 of cells, %s" \
    $::env(REPORT_STEM) $setup $tns $hold $cells [expr {100.0 * $slvt / $cells}] $area $counts]
puts $summary
set channel [open $report a]
puts $channel $summary

# Setup and hold at each corner
foreach corner $::env(CORNERS) {
    set line [format "corner: %s %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" \
        $::env(REPORT_STEM) $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $line
    puts $channel $line
}
close $channel

# Clock latency and skew at each corner, derates included, once the tree is built
if {[string index $::env(REPORT_STEM) 0] >= 4} {
    set channel [open $report a]
    foreach corner $::env(CORNERS) {
        with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
        puts $channel $text
        if {![regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $text -> early late skew]} {
            close $channel
            error "report: no clock latency at the $corner corner"
        }
        set line [format "clock: %s %s latency %.1f to %.1f ps, skew %.1f ps (rise)" \
            $::env(REPORT_STEM) $corner $early $late $skew]
        puts $line
        puts $channel $line
    }
    close $channel
}
