# Control class ECO on the routed partition

source [file join [file dirname [info script]] eco_route.tcl]
set start_cells [eco_cells]

source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# Find the P9 queue and class nets at the result registers' inputs. Each class
# bit must come from an inverter on its P8 register, whose cells have QN alone.
set queue_flops {}
set queue_nets {}
foreach bit {16 17 18} {
    set flop [eco_inst "u_result.stage_data\[$bit\]\$_DFF_P_"]
    lappend queue_flops $flop
    lappend queue_nets [eco_pin_net $flop D]
}
set class_nets {}
foreach bit {0 1} {
    set net [eco_pin_net [eco_inst "u_result.stage_data\[[expr {19 + $bit}]\]\$_DFF_P_"] D]
    set driver [[eco_driver $net] getInst]
    eco_expect $driver INVx*
    set source [[eco_driver [eco_pin_net $driver A]] getInst]
    if {[string map {\\ ""} [$source getName]] ne "u_result.p8_class\[$bit\]\$_DFF_P_"} {
        error "eco: class bit $bit comes from [$source getName]"
    }
    lappend class_nets $net
    puts "eco: class bit $bit on [$net getName] from [$driver getName]"
}

# Take the island nearest the queue registers and their drivers
set sum_x 0
set sum_y 0
set count 0
foreach flop $queue_flops net $queue_nets {
    foreach inst [list $flop [[eco_driver $net] getInst]] {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
set island ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_island(\d+)_nand2$} [$inst getName] -> number]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$island eq "" || $distance < $nearest} {
        set island $number
        set nearest $distance
    }
}
puts [format "eco: island %d, %.2f um from the queue logic at %.2f %.2f" $island [expr {double($nearest) / $dbu}] \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

set low [$block findNet spare_island${island}_low]
set nand [eco_inst spare_island${island}_nand2]
set gates [list [eco_inst spare_island${island}_and2_a] [eco_inst spare_island${island}_and2_b] \
    [eco_inst spare_island${island}_ao22]]
eco_expect $nand NAND2x*
eco_expect [lindex $gates 0] AND2x*
eco_expect [lindex $gates 1] AND2x*
eco_expect [lindex $gates 2] AO22x*
foreach inst [concat $nand $gates] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not on the island's TIELO"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "eco: [$inst getName] already drives [[$iterm getNet] getName]"
        }
    }
}

# Keep: low for class 3 alone
set keep [eco_new_net eco_control_class_keep]
eco_connect $nand A [lindex $class_nets 0]
eco_connect $nand B [lindex $class_nets 1]
eco_connect $nand Y $keep

# Gate each queue bit with keep ahead of its register. The AO22 serves as an AND
# gate, its B pair left on the island's TIELO.
foreach flop $queue_flops net $queue_nets gate $gates bit {0 1 2} {
    set gated [eco_new_net eco_control_class_queue_$bit]
    if {[string match AO22x* [[$gate getMaster] getName]]} {
        eco_connect $gate A1 $net
        eco_connect $gate A2 $keep
    } else {
        eco_connect $gate A $net
        eco_connect $gate B $keep
    }
    eco_connect $gate Y $gated
    eco_connect $flop D $gated
}

foreach inst [concat $nand $gates] {
    puts "eco: used [$inst getName] [[$inst getMaster] getName] at [eco_at $inst]"
}

eco_route
eco_same_cells $start_cells
eco_write
