# Scan chain order by clock leaf

# Order the core_clk chains again once the tree is built, so that a flop's scan
# input mostly comes from a neighbour on the same leaf, whose clock differs from
# its own only by the leaf's wire. The mgmt_clk chain stays as it was stitched.
set block [ord::get_db_block]
set first_chain 32
set chains 7

# Follow a net through single-input buffers to the pins that it finally reaches
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks $bterm
    }
    return $sinks
}

# Walk each chain from its scan_in port to its scan_out port
set flops {}
set heads {}
set tails {}
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head ""
    set count 0
    while {1} {
        set next ""
        foreach sink [scan_sinks $net] {
            if {[string match *dbITerm $sink] && [[$sink getMTerm] getName] eq "SI"} {
                set next $sink
            } elseif {[string match *dbBTerm $sink] && [$sink getName] eq "scan_out\[$chain\]"} {
                set next $sink
            }
        }
        if {$next eq ""} {
            error "scan order: chain $chain ends at [$net getName] without reaching scan_out"
        }
        if {[string match *dbBTerm $next]} {
            lappend tails [list $net $next]
            break
        }
        if {$head eq ""} {
            set head [$next getNet]
        }
        lappend flops [$next getInst]
        set net [[[$next getInst] findITerm QN] getNet]
        incr count
    }
    lappend heads $head
    puts "scan order: chain $chain had $count flops"
}

# Group the flops by the clock net at their pins, a leaf buffer's or a clock gate's
set leaves [dict create]
foreach inst $flops {
    set box [$inst getBBox]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
puts "scan order: [llength $flops] flops on [dict size $leaves] clock leaves, chains of up to $length"

# Take the flops' scan inputs off their nets. The last flop of each chain
# leaves its QN net, which still reaches the scan_out port through buffers.
foreach inst $flops {
    [$inst findITerm SI] disconnect
}
set tail_pins {}
foreach entry $tails {
    lassign $entry net port

    # Walk back from the port through the buffers that serve it alone. A buffer
    # that placement repair shared between the chain's end and functional loads
    # stays with the flop that drives it, since moving it would move those loads.
    set pin $port
    set pin_net [$port getNet]
    while {[llength [$pin_net getITerms]] + [llength [$pin_net getBTerms]] == 2} {
        set driver ""
        foreach iterm [$pin_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [string match clock_* [$driver getName]]} break
        set pin [$driver findITerm A]
        set pin_net [$pin getNet]
    }
    $pin disconnect
    lappend tail_pins [list $pin]
}

# Remove the buffers that placement repair put on scan inputs alone, and that
# now drive nothing. The spare islands' buffers are dont_touch and stay.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} continue
        if {[$inst isDoNotTouch]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out in $heads} continue
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}
puts "scan order: $removed idle buffers removed"

# Leaves by the x of their centre, each as one run of flops sorted by y
set runs {}
dict for {net members} $leaves {
    set x 0
    foreach entry $members {
        set x [expr {$x + [lindex $entry 0]}]
    }
    lappend runs [list [expr {$x / [llength $members]}] [lsort -integer -index 1 $members]]
}
set runs [lsort -real -index 0 $runs]

# Fill the chains from west to east with whole leaves, splitting a leaf only
# where a chain is full
set chain_runs [lrepeat $chains {}]
set chain 0
set filled 0
foreach run $runs {
    lassign $run x members
    while {[llength $members]} {
        set room [expr {$length - $filled}]
        set piece [lrange $members 0 [expr {$room - 1}]]
        set members [lrange $members $room end]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $piece {lindex $entry 1}]] / double([llength $piece])}]
        lset chain_runs $chain [concat [lindex $chain_runs $chain] [list [list $x $y $piece]]]
        incr filled [llength $piece]
        if {$filled == $length && $chain < $chains - 1} {
            incr chain
            set filled 0
        }
    }
}

# Run each chain up its western leaves and down its eastern ones, from the
# head net that its scan_in buffer drives to the pins that lead to scan_out
set changes 0
for {set index 0} {$index < $chains} {incr index} {
    set pieces [lindex $chain_runs $index]
    set half [expr {[llength $pieces] / 2}]
    set order {}
    foreach piece [lsort -real -index 1 [lrange $pieces 0 [expr {$half - 1}]]] {
        lappend order {*}[lmap entry [lindex $piece 2] {lindex $entry 2}]
    }
    foreach piece [lsort -real -decreasing -index 1 [lrange $pieces $half end]] {
        lappend order {*}[lmap entry [lsort -integer -decreasing -index 1 [lindex $piece 2]] {lindex $entry 2}]
    }

    # Keep a synchronizer's first stage off the end of the chain
    for {set turn 0} {$turn < [llength $order]} {incr turn} {
        if {![string match *first_stage* [[lindex $order end] getName]]} break
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set previous [lindex $heads $index]
    set last_leaf ""
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $last_leaf} {
            incr changes
            set last_leaf $leaf
        }
        set previous [[$inst findITerm QN] getNet]
    }
    foreach pin [lindex $tail_pins $index] {
        $pin connect $previous
    }
    puts "scan order: chain [expr {$first_chain + $index}] holds [llength $order] flops on [llength $pieces] leaf runs"
}
puts "scan order: $changes changes of clock leaf along the chains"
