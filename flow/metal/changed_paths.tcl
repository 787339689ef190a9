# Timing of the nets that a metal ECO changed, at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join $::env(PROJECT_ROOT) flow common extract_load.tcl]
load_extracted 6_final_changed_$::env(CORNERS)

set corner $::env(CORNERS)
set nets [get_nets -quiet $::env(ECO_CHANGED_NETS)]
if {[llength $nets] == 0} {
    error "metal: no net matches $::env(ECO_CHANGED_NETS)"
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
