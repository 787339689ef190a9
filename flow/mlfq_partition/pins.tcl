# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# Pins of the north and south edges stand on the vertical layer, on its tracks
set layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_width 0.024
set pin_depth 0.240

# Ports matching the patterns, in that order, each bus by index
proc ports_in_order {block patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} continue
            if {[string match $pattern $base]} {
                lappend found [list $base [expr {$index eq "" ? 0 : $index}] $name]
            }
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
            if {[lindex $entry 2] ni $names} {
                lappend names [lindex $entry 2]
            }
        }
    }
    return $names
}

# Spread pins evenly between two x positions, on the tracks set above. The flow
# sources this file inside a procedure, so the settings come from the caller.
proc place_row {names left right y} {
    upvar 1 layer layer track_offset track_offset track_pitch track_pitch
    upvar 1 pin_width pin_width pin_depth pin_depth
    set count [llength $names]
    set pitch [expr {($right - $left) / $count}]
    if {$pitch < 2 * $track_pitch} {
        error "pins: $count pins do not fit between $left and $right um"
    }
    set x [expr {$left + $pitch / 2}]
    foreach name $names {
        set track [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        place_pin -pin_name $name -layer $layer -location [list $track $y] \
            -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts "pins: [llength $names] on $layer from [format %.1f $left] to [format %.1f $right] um"
}

# Keep pins off the corners
set edge_clearance 2.0
set clock_clearance 3.0
set middle [expr {($die_left + $die_right) / 2}]

# Descriptors along the north edge, above the intake registers
set north [ports_in_order $block {desc_valid desc_data}]
place_row $north [expr {$die_left + $edge_clearance}] [expr {$die_right - $edge_clearance}] $die_top

# Clock at the middle of the south edge
place_row core_clk [expr {$middle - 0.1}] [expr {$middle + 0.1}] $die_bottom

# Inputs from the top and scan in west of the clock, outputs east of it
set south_west [ports_in_order $block {core_rst_n thr_valid thr_index thr_value epoch_swap epoch_id \
    cfg_idle_epochs cfg_sweep_enable cfg_inject_parity final_hold scan_mode scan_en scan_in}]
set south_east [ports_in_order $block {result_valid result_data final_valid final_class final_size \
    stat_ready stat_parity_error stat_sweep_pass scan_out}]
place_row $south_west [expr {$die_left + $edge_clearance}] [expr {$middle - $clock_clearance}] $die_bottom
place_row $south_east [expr {$middle + $clock_clearance}] [expr {$die_right - $edge_clearance}] $die_bottom

# Check that every signal port has a place
set placed [llength [concat $north core_clk $south_west $south_east]]
set ports [llength [ports_in_order $block *]]
if {$placed != $ports} {
    error "pins: $placed of $ports ports placed"
}
