# Clock arrivals at every sink of the flat block

source [file join [file dirname [info script]] flat_load.tcl]

# Take the tree's own delay at this corner, without the on-chip derates
unset_timing_derate
set clock [get_clocks $::env(CHECK_CLOCK)]

# Register clock pins, and the clock pins of macros
set sinks [all_registers -clock_pins -clock $clock]
foreach pattern $::env(CHECK_MACRO_CLOCK_PINS) {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
        if {[lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}

# Count the register clock pins that no clock reaches
set clocked [dict create]
foreach other [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $other] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "flat: [llength $unclocked] register clock pins on no clock [lrange $unclocked 0 4]"

# Write the late and the early arrival of the rising edge at each pin
set report [open $::env(CHECK_REPORT) w]
foreach pin $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $report "sink [get_full_name $pin] $cell [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}

# Block clock pins, measured at the first cell inside the block
foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    set net [get_nets $instance/$::env(CHECK_BLOCK_CLOCK_PIN)]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        puts $report "block_pin $instance [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
}
close $report
puts "flat: [llength $sinks] clock sinks written to $::env(CHECK_REPORT)"
