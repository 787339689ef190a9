# Scan chain order by clock leaf

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Find the chain ends at the port buffers of the stitch
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach {kind list} {in heads out tails} {
        set buffer [$block findInst scan_${kind}_buffer_$chain]
        if {$buffer eq "NULL"} {
            error "scan order: no scan_${kind}_buffer_$chain from the stitch"
        }
        lappend $list $buffer
    }
}
lassign $::env(SCAN_PORT_BUFFER) buffer_cell buffer_input buffer_output

# Group the scan flops by the clock net at their pins, which after the tree is the
# net of one leaf buffer or clock gate
set leaves [dict create]
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan order: [$inst getName] has no clock"
    }
    set box [$inst getBBox]
    dict lappend leaves [$clock getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    incr count
}
set length [expr {($count + $chains - 1) / $chains}]
puts "scan order: $count flops on [dict size $leaves] clock leaves, chains of up to $length"

# Take every scan input off its net, and the chain ends off their buffers
foreach entry [concat {*}[dict values $leaves]] {
    [[lindex $entry 2] findITerm SI] disconnect
}
foreach buffer $tails {
    [$buffer findITerm $buffer_input] disconnect
}

# Remove the buffers that the placement repair put on scan inputs alone and that now
# drive nothing, until none is left. The spare islands' buffers are dont_touch and stay.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(BUF|HB)} [$master getName]] || [string match scan_in_buffer_* [$inst getName]]} continue
        if {[$inst isDoNotTouch]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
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
    set y 0
    foreach entry $members {
        set x [expr {$x + [lindex $entry 0]}]
        set y [expr {$y + [lindex $entry 1]}]
    }
    set size [llength $members]
    lappend runs [list [expr {$x / $size}] [expr {$y / $size}] [lsort -integer -index 1 $members]]
}
set runs [lsort -real -index 0 $runs]

# Fill the chains from west to east with whole leaves, and split a leaf only where a
# chain is full, so that nearly every flop is followed by one on the same leaf
set chain_runs [lrepeat $chains {}]
set chain 0
set filled 0
foreach run $runs {
    lassign $run x y members
    while {[llength $members]} {
        set room [expr {$length - $filled}]
        set piece [lrange $members 0 [expr {$room - 1}]]
        set members [lrange $members $room end]
        lset chain_runs $chain [concat [lindex $chain_runs $chain] [list [list $x $y $piece]]]
        incr filled [llength $piece]
        if {$filled == $length && $chain < $chains - 1} {
            incr chain
            set filled 0
        }
    }
}

# A chain runs up its western leaves and down its eastern ones, so that both of its
# ends lie near the scan pins on the south edge
set splits 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set pieces [lindex $chain_runs $chain]
    set half [expr {[llength $pieces] / 2}]
    set up [lsort -real -index 1 [lrange $pieces 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $pieces $half end]]
    set order {}
    foreach piece $up {
        lappend order {*}[lindex $piece 2]
    }
    foreach piece $down {
        lappend order {*}[lsort -integer -decreasing -index 1 [lindex $piece 2]]
    }

    # Stitch from the scan_in buffer through each flop's QN to the scan_out buffer
    set previous [[[lindex $heads $chain] findITerm $buffer_output] getNet]
    set last_leaf ""
    foreach entry $order {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $last_leaf} {
            incr splits
            set last_leaf $leaf
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]_QN"]
            [$inst findITerm QN] connect $previous
        }
    }
    [[lindex $tails $chain] findITerm $buffer_input] connect $previous
    puts "scan order: chain $chain holds [llength $order] flops on [llength $pieces] leaf runs"
}
puts "scan order: $splits changes of clock leaf along the chains"
