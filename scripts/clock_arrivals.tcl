# Clock arrivals at every sink of the flat block

source [file join [file dirname [info script]] flat_load.tcl]

# Take the tree's own delay at this corner, without the on-chip derates
unset_timing_derate

# Register clock pins of each clock
set clocked [dict create]
set sinks {}
foreach name $::env(CHECK_CLOCKS) {
    foreach pin [all_registers -clock_pins -clock [get_clocks $name]] {
        dict set clocked [get_full_name $pin] $name
        lappend sinks [list $name $pin]
    }
}

# Macro clock pins, each with the clock that reaches it
set unclocked {}
foreach pattern $::env(CHECK_MACRO_CLOCK_PINS) {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
        if {[dict exists $clocked [get_full_name $pin]]} continue
        set reaching [lmap clock [get_property $pin clocks] {get_name $clock}]
        set name [lsearch -inline -exact $::env(CHECK_CLOCKS) [lindex $reaching 0]]
        if {[llength $reaching] != 1 || $name eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict set clocked [get_full_name $pin] $name
        lappend sinks [list $name $pin]
    }
}

# Count the register clock pins that no clock of the check reaches. The spare
# islands' flops are left out: their clock pins are tied low on purpose, so that
# they stay off the tree until a metal change uses them.
set spares 0
foreach pin [all_registers -clock_pins] {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    if {[string match *spare_island*_dff_* [get_full_name [get_cells -of_objects $pin]]]} {
        incr spares
        continue
    }
    lappend unclocked [get_full_name $pin]
}
puts "flat: $spares spare flop clock pins tied low"
puts "flat: [llength $unclocked] register clock pins on no clock [lrange $unclocked 0 4]"

# Write the late and the early arrival of the rising edge at each pin
set report [open $::env(CHECK_REPORT) w]
foreach sink $sinks {
    lassign $sink name pin
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $report "sink $name [get_full_name $pin] $cell [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}

# Clock gate in front of a pin, through buffers and inverters: the gate's clock input or nothing
proc clock_gate_pin {pin} {
    for {set stage 0} {$stage < 8} {incr stage} {
        set driver ""
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set clocked {}
        foreach input [get_pins -of_objects $cell] {
            if {[get_property $input direction] eq "input" && [llength [get_property $input clocks]]} {
                lappend clocked $input
            }
        }
        if {[llength $clocked] != 1} {
            return ""
        }
        set pin [lindex $clocked 0]
        if {[string match $::env(CHECK_CLOCK_GATE_CELLS) [get_property $cell ref_name]]} {
            return $pin
        }
    }
    return ""
}

# Arrival at the gate in front of each macro clock pin, where there is one
set gated 0
foreach pattern $::env(CHECK_MACRO_CLOCK_PINS) {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
        if {![dict exists $clocked [get_full_name $pin]]} continue
        set gate [clock_gate_pin $pin]
        if {$gate eq ""} continue
        set cell [get_property [get_cells -of_objects $gate] ref_name]
        set arrivals "[get_property $gate arrival_max_rise] [get_property $gate arrival_min_rise]"
        puts $report "gate [get_full_name $pin] [get_full_name $gate] $cell $arrivals"
        incr gated
    }
}
puts "flat: $gated macro clock pins behind a clock gate"

# Block clock pins, measured at the first cell inside the block
foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    set net [get_nets $instance/$::env(CHECK_BLOCK_CLOCK_PIN)]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        puts $report "block_pin $instance [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
}

# Registers on both sides of the block pins: a top register with a timing path
# to or from a block pin, and the block's register at the other end of that pin
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [get_full_name $cell] 1
}
set interface [dict create]
foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    foreach pin [get_pins $instance/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq $::env(CHECK_BLOCK_CLOCK_PIN)} continue
        set skipped 0
        foreach pattern $::env(CHECK_INTERFACE_SKIP) {
            if {[string match $pattern $port]} {
                set skipped 1
            }
        }
        if {$skipped} continue
        if {[get_property $pin direction] eq "input"} {
            set outside [get_fanin -to $pin -flat -startpoints_only -only_cells]
            set inside [get_fanout -from $pin -flat -endpoints_only -only_cells]
        } else {
            set outside [get_fanout -from $pin -flat -endpoints_only -only_cells]
            set inside [get_fanin -to $pin -flat -startpoints_only -only_cells]
        }
        set top {}
        foreach cell $outside {
            set name [get_full_name $cell]
            if {[dict exists $registers $name] && [lsearch -exact $::env(CHECK_BLOCK_INSTANCES) [lindex [split $name /] 0]] < 0} {
                lappend top $name
            }
        }
        set port_registers {}
        foreach cell $inside {
            set name [get_full_name $cell]
            if {[dict exists $registers $name] && [string match $instance/* $name]} {
                lappend port_registers $name
            }
        }
        if {[llength $top] && [llength $port_registers]} {
            foreach name $top {
                dict set interface "top $name" 1
            }
            foreach name $port_registers {
                dict set interface "port $name" 1
            }
        }
    }
}
foreach key [dict keys $interface] {
    puts $report "interface $key"
}
close $report
puts "flat: [llength $sinks] clock sinks and [dict size $interface] interface registers written to $::env(CHECK_REPORT)"
