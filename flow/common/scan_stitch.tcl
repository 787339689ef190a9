# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set longest $::env(SCAN_CHAIN_LIMIT)

# Net on an instance pin, made if the pin is open
proc pin_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Net on a port, made if the port is open
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_$name"]
        $bterm connect $net
    }
    return $net
}

# Buffer between a net and a port, placed at the port's foot inside the core. Each scan
# port gets one, because the stitch comes after the flow has buffered the ports, and a
# last flop that drove its port directly would also load a functional output with the
# port's load, which the partition's timing views cannot express.
proc port_buffer {block from to port name} {
    lassign $::env(SCAN_PORT_BUFFER) cell input output
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "scan: no buffer $cell"
    }
    if {$to eq ""} {
        set to [odb::dbNet_create $block "${name}_net"]
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm $input] connect $from
    [$buffer findITerm $output] connect $to
    set pin [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $to
}

# Scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set count [llength $flops]
if {$count == 0} {
    error "scan: no scan flops to stitch"
}
set length [expr {($count + $chains - 1) / $chains}]
puts "scan: $count flops in $chains chains of up to $length"
if {$length > $longest} {
    error "scan: $count flops need chains of $length, over the limit of $longest"
}

# Cut the flops into upright strips of equal count, one chain each. A chain runs up
# the west half of its strip and down the east half, so that both of its ends lie
# near the scan pins on the south edge.
set by_x [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [concat $up $down]

    # Chain from scan_in through each flop's QN to scan_out
    set previous [port_buffer $block [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"] {} \
        "$::env(SCAN_IN_PORT)\[$chain\]" scan_in_buffer_$chain]
    foreach entry $order {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set previous [pin_net $block $inst QN]
    }

    # Take the scan output off its tie and onto the last flop
    set out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    if {$out eq "NULL"} {
        error "scan: no port $::env(SCAN_OUT_PORT)\[$chain\]"
    }
    set tie_net [$out getNet]
    if {$tie_net ne "NULL"} {
        $out disconnect
    }
    set out_net [odb::dbNet_create $block "scan_net_$::env(SCAN_OUT_PORT)_$chain"]
    $out connect $out_net
    port_buffer $block $previous $out_net "$::env(SCAN_OUT_PORT)\[$chain\]" scan_out_buffer_$chain
    puts "scan: chain $chain holds [llength $order] flops"
}

# Remove tie cells that no longer drive anything
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $removed idle tie cells removed"
