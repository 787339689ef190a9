# Top scan chains

set block [ord::get_db_block]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set inst [$candidate getInst]
            foreach pin {CLK A} {
                if {[$inst findITerm $pin] ne "NULL"} {
                    set next [$inst findITerm $pin]
                    break
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Net on an instance pin or a port, made if it is open
proc open_net {block object name} {
    set net [$object getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_$name"]
        $object connect $net
    }
    return $net
}

# Sort the scan flops by the clock port that reaches them
set groups [dict create core_clk {} mgmt_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $groups $port]} {
        error "scan: [$inst getName] is clocked from '$port', not core_clk or mgmt_clk"
    }
    set box [$inst getBBox]
    dict lappend groups $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Give core_clk chains 32 to 38 and mgmt_clk chain 39; 0 to 31 pass through the partitions
set plan [list core_clk 32 7 mgmt_clk 39 1]
foreach {clock first chains} $plan {
    set flops [dict get $groups $clock]
    set count [llength $flops]
    if {$count == 0} {
        error "scan: no scan flops on $clock"
    }
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $::env(SCAN_CHAIN_LIMIT)} {
        error "scan: $clock chains of $length flops, over $::env(SCAN_CHAIN_LIMIT)"
    }
    puts "scan: $count flops on $clock in $chains chains of up to $length"

    # Cut the flops into upright strips of equal count, one chain each, running
    # up the west half of the strip and down the east half
    set by_x [lsort -integer -index 0 $flops]
    for {set index 0} {$index < $chains} {incr index} {
        set strip [lrange $by_x [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
        set order [lmap entry $order {lindex $entry 2}]

        # Keep a synchronizer's first stage off the end of the chain
        for {set turn 0} {$turn < [llength $order]} {incr turn} {
            if {![string match *first_stage* [[lindex $order end] getName]]} break
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }

        # Chain from scan_in through each flop's QN to scan_out, off the port's tie
        set chain [expr {$first + $index}]
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "scan: no scan port for chain $chain"
        }
        set previous [open_net $block $in_port "in_$chain"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [open_net $block [$inst findITerm QN] [$inst getName]]
        }
        if {[$out_port getNet] ne "NULL"} {
            $out_port disconnect
        }
        $out_port connect $previous
        puts "scan: chain $chain on $clock holds [llength $order] flops"
    }
}

# Remove tie cells left without a load, but the held metal revision ties
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        } else {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $removed idle tie cells removed"
