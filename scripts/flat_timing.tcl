# Setup and hold of the flat block, with the paths across the block boundaries

source [file join [file dirname [info script]] flat_load.tcl]
set report $::env(CHECK_REPORT)

# Write a heading into the report
proc heading {report text} {
    set channel [open $report a]
    puts $channel "section: $text"
    close $channel
}

# Whole block, the worst path of each group
puts "flat: worst setup [worst_slack -max] hold [worst_slack -min]"
heading $report "block setup"
report_checks -path_delay max -digits 1 >> $report
heading $report "block hold"
report_checks -path_delay min -digits 1 >> $report

# Paths into and out of each copy of a block, its clock aside
set inputs {}
set outputs {}
foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    foreach pin [get_pins $instance/*] {
        if {[get_name $pin] eq $::env(CHECK_BLOCK_CLOCK_PIN)} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
puts "flat: [llength $inputs] block input pins, [llength $outputs] block output pins"
foreach {side pins} [list into $inputs out_of $outputs] {
    foreach {check delay} {setup max hold min} {
        heading $report "$side $check"
        report_checks -path_delay $delay -through $pins -group_path_count 3 -digits 1 >> $report
    }
}

# Register to register across the boundaries, the interface that both levels budget
set registers [all_registers]
foreach {side pins} [list registers_into $inputs registers_out_of $outputs] {
    foreach {check delay} {setup max hold min} {
        heading $report "$side $check"
        report_checks -path_delay $delay -from $registers -through $pins -to $registers \
            -group_path_count 3 -digits 1 >> $report
    }
}
puts "flat: report $report"
