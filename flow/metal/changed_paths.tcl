# Timing of the nets that a metal ECO changed, at one corner

# Read the routed level and its own constraints on the built tree, since the written
# constraints name a driving cell's library that a one-corner session lacks
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(PROJECT_ROOT) flow common extract_load.tcl]
load_extracted 6_final_changed_$::env(CORNERS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Find every net that the ECO routed again
set corner $::env(CORNERS)
set channel [open $::env(RESULTS_DIR)/6_1_fill_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set nets {}
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        error "metal: changed net $name not found"
    }
    lappend nets $net
}
if {[llength $nets] == 0} {
    error "metal: no changed net listed"
}
set report $::env(REPORTS_DIR)/6_final_changed_$corner.rpt
report_checks -through $nets -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_checks -through $nets -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# Worst setup and hold through the changed nets, or none where they carry no timed path
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $nets -path_delay $delay]
    if {[llength $paths] == 0} {
        puts "metal: $corner $check no timed path through [llength $nets] changed nets"
        continue
    }
    set path [lindex $paths 0]
    puts [format "metal: %s %s slack %.1f ps through the changed nets, %s to %s" $corner $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "metal: report $report"
