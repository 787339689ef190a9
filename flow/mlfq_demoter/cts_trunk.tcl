# Clock trunk, partition taps and register tap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

source [file join [file dirname [info script]] cts_clock.tcl]

# Loads of the port net: the register tree's root
set port_net [[$block findBTerm core_clk] getNet]
set register_root [$port_net getITerms]
set port_box [[$block findBTerm core_clk] getBBox]
set port_y [expr {[$port_box yMin] / double($dbu)}]

# Trunk nodes: an H over the four partition clock pins, on a row just below
# the partitions, with its centre fed along the row from the west port
set pins {}
foreach inst $::clock_partition_pins {
    set box [[$inst findITerm core_clk] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] $inst]
}
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 4} {
    error "clock: the trunk is drawn for 4 partitions, found [llength $pins]"
}
set trunk_y [expr {[lindex $pins 0 1] - $::env(CLOCK_TRUNK_DROP)}]
set pair_x [list [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}] [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}]]
set centre_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]

# Run the feed from the port to the centre, in equal steps
set start_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 1.0}]
set net [clock_buffer clock_trunk_feed0 $trunk_master $start_x $port_y $port_net]
set steps [expr {int(ceil(($centre_x - $start_x) / $::env(CLOCK_TRUNK_STEP)))}]
# Keep an even number of stages from the port to each tap when the trunk is of inverters
if {[string match INV* $::env(CLOCK_TRUNK_CELL)] && ($steps + 4) % 2} {
    incr steps
}
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$start_x + ($centre_x - $start_x) * $step / $steps}]
    set net [clock_buffer clock_trunk_feed$step $trunk_master $x $trunk_y $net]
}
set centre_net $net

# Split at the centre, then at each pair, down to one tap a partition
set taps {}
foreach side {0 1} {
    set middle_x [expr {($centre_x + [lindex $pair_x $side]) / 2}]
    set middle [clock_buffer clock_trunk_middle$side $trunk_master $middle_x $trunk_y $centre_net]
    set pair [clock_buffer clock_trunk_pair$side $trunk_master [lindex $pair_x $side] $trunk_y $middle]
    foreach entry [lrange $pins [expr {2 * $side}] [expr {2 * $side + 1}]] {
        lassign $entry x y inst
        regexp {(\d+)$} [$inst getName] -> index
        set tap [clock_buffer clock_tap_partition$index $trunk_master $x $trunk_y $pair]
        [$inst findITerm core_clk] connect $tap
        lappend taps [$inst findITerm core_clk]
    }
}
puts [format "clock: trunk from the port to x %.1f um in %d steps, H to %d partition taps on y %.2f um" \
    $centre_x $steps [llength $taps] $trunk_y]

# Follow a clock buffer back to the port, and refuse a way through a clock gate
proc ungated {buffer port_net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$buffer findITerm A] getNet]
        if {$net eq $port_net} {
            return 1
        }
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Give each SRAM a buffer of its own beside its clock pin, fed from the net
# above the nearest ungated leaf of the register tree, so that it is clocked
# with the leaf's registers. Its clock pin is 25 fF, which a leaf that also
# drives registers would pass on to them as skew.
set sram_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
foreach inst $::clock_sram_pins {
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_* [$buffer getName]]} continue
        set registers 0
        set gates 0
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential]} {
                if {[string match ICG* [$master getName]]} {
                    incr gates
                } else {
                    incr registers
                }
            }
        }
        if {!$registers || $gates || ![ungated $buffer $port_net]} continue
        set location [$buffer getLocation]
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no ungated leaf of the register tree for [$inst getName]"
    }
    regexp {g_class\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} [$inst getName] -> class bank
    set x [expr {$pin_x / double($dbu)}]
    set x [expr {[$inst getOrient] eq "MY" ? $x + 1.0 : $x - 1.0}]
    set feed [[$best findITerm A] getNet]
    set net [clock_buffer clock_tap_sram${class}_$bank $sram_master $x [expr {$pin_y / double($dbu)}] $feed]
    $clock_pin connect $net
    puts [format "clock: %s fed beside %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Time the tree as built so far
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Delay the whole tree at the port until the partition pins come close to
# their target. The neighbours' boundary flops are clocked late, so every ps
# here is setup slack for the descriptors and hold slack for the results.
tune_root_delay $taps $::env(CLOCK_PARTITION_TARGET) placement
set partition_mean [partition_latency $taps]

# Tap the register tree off the delay chain earlier where the whole chain
# would clock the top's registers later than the partitions' own registers.
# The chain runs from the port through clock_root_delay(n-1) down to
# clock_root_delay0, which drives the trunk and the register tree, so each
# step back skips one more cell. The cells before the tap stay common to both
# trees, which keeps the pessimism between them small.
set slow_target [expr {$partition_mean + $::env(CLOCK_REGISTER_OFFSET) + $::env(CLOCK_REGISTER_SHRINK)}]
set step $::env(CLOCK_DELAY_STEP)
set skipped 0
while {[mean_clock_arrival core_clk slow] > $slow_target + $step / 2.0} {
    set next [$block findInst clock_root_delay[expr {$skipped + 1}]]
    if {$next eq "NULL"} break
    set tap_net [[$next findITerm Y] getNet]
    foreach iterm $register_root {
        $iterm connect $tap_net
    }
    estimate_parasitics -placement
    if {[mean_clock_arrival core_clk slow] < $slow_target - $step / 2.0} {
        set back [[[$block findInst clock_root_delay$skipped] findITerm Y] getNet]
        foreach iterm $register_root {
            $iterm connect $back
        }
        estimate_parasitics -placement
        break
    }
    incr skipped
}
puts [format "clock: register tree fed past %d of the delay cells at the port, registers mean %.1f ps against %.1f ps" \
    $skipped [mean_clock_arrival core_clk slow] $slow_target]

# Feed the register tree through delay cells, sized so that its registers
# are clocked with the partitions' own port registers
set chain_x [expr {$start_x + 2.0}]
clock_delay clock_tap_register0 $delay_master $chain_x $port_y [[lindex $register_root 0] getNet] $register_root
estimate_parasitics -placement
tune_register_delay $slow_target [expr {$slow_target + $::env(CLOCK_REGISTER_LAG)}] placement

# Legalize the new buffers and join them to the supplies
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the latency at the partition pins and the top's registers
foreach scene {slow fast} {
    set values [lmap pin $taps {clock_latency [sta::get_full_name $pin] $scene}]
    puts [format "clock: %s partition pins %s ps, spread %.1f ps, registers mean %.1f ps" $scene \
        [lmap value $values {format %.1f $value}] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [mean_clock_arrival core_clk $scene]]
}
