# Clock tree procedures

# Place a clock buffer centred on x and on the row below y, driven by one net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width 0.054
    set row_height 0.27
    set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set inst [odb::dbInst_create $block $master $name]
    set width [expr {[$master getWidth] / double($dbu)}]
    set left [expr {round(($x - $width / 2) / $site_width) * $site_width}]
    set bottom [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # Name the net apart from its driver, since a netlist reader refuses a net and a cell of one name
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Put a delay cell between a net and some of its loads
proc clock_delay {name master x y net loads} {
    set output [clock_buffer $name $master $x $y $net]
    foreach iterm $loads {
        $iterm connect $output
    }
    return $output
}

# Clock latency of a pin at one corner, midway between early and late
proc clock_latency {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising core_clk arrival at [get_full_name $pin] in the $scene corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean latency of the partition clock pins at the slow corner
proc partition_latency {taps} {
    set values [lmap pin $taps {clock_latency [sta::get_full_name $pin] slow}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latency of the latest partition clock pin at the slow corner
proc partition_latest {taps} {
    return [tcl::mathfunc::max {*}[lmap pin $taps {clock_latency [sta::get_full_name $pin] slow}]]
}

# Size one delay cell for the latest partition pins that stay within a
# target. Returns that latency, or -1 where every size passes the target.
proc size_delay {inst taps target parasitics} {
    set best ""
    set best_latency -1
    foreach name $::env(CLOCK_ROOT_SIZES) {
        $inst swapMaster [[ord::get_db] findMaster $name]
        if {$parasitics eq "placement"} {
            estimate_parasitics -placement
        }
        set latency [partition_latest $taps]
        if {$latency <= $target && $latency > $best_latency} {
            set best $name
            set best_latency $latency
        }
    }
    if {$best ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $best]
        if {$parasitics eq "placement"} {
            estimate_parasitics -placement
        }
    }
    return $best_latency
}

# Give one delay cell its fastest size
proc size_fastest {inst taps parasitics} {
    set best ""
    set best_latency 1e9
    foreach name $::env(CLOCK_ROOT_SIZES) {
        $inst swapMaster [[ord::get_db] findMaster $name]
        if {$parasitics eq "placement"} {
            estimate_parasitics -placement
        }
        set latency [partition_latest $taps]
        if {$latency < $best_latency} {
            set best $name
            set best_latency $latency
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
    return $best_latency
}

# Delay the whole tree at the port, a cell at a time, each cell sized, until
# the latest partition pin comes as close to a target as a further cell
# allows. Cells are taken out again first where the pins are already late.
proc tune_root_delay {taps target parasitics} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm core_clk] getNet]
    set box [[$block findBTerm core_clk] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[[$block getCoreArea] xMin] / double($dbu) + 3.0}]
    set y [expr {[$box yMin] / double($dbu)}]
    set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
    set count 0
    while {[$block findInst clock_root_delay$count] ne "NULL"} {
        incr count
    }
    while {$count && [size_delay [$block findInst clock_root_delay[expr {$count - 1}]] $taps $target $parasitics] < 0} {
        incr count -1
        set inst [$block findInst clock_root_delay$count]
        set output [[$inst findITerm Y] getNet]
        set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
        foreach iterm $loads {
            $iterm connect $port_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {$parasitics eq "placement"} {
            estimate_parasitics -placement
        }
    }
    while {1} {
        set loads [lsearch -all -inline -not [$port_net getITerms] NULL]
        set output [clock_delay clock_root_delay$count $master $x $y $port_net $loads]
        set inst [$block findInst clock_root_delay$count]
        if {[size_delay $inst $taps $target $parasitics] < 0} {
            # Try the new cell with every cell at its fastest size
            for {set index 0} {$index <= $count} {incr index} {
                size_fastest [$block findInst clock_root_delay$index] $taps $parasitics
            }
            if {[partition_latest $taps] <= $target} {
                incr count
                continue
            }
            foreach iterm $loads {
                $iterm connect $port_net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            if {$parasitics eq "placement"} {
                estimate_parasitics -placement
            }
            break
        }
        incr count
    }

    # Size each cell in turn for the last few ps, since one cell more adds
    # about 20 ps
    for {set index 0} {$index < $count} {incr index} {
        size_delay [$block findInst clock_root_delay$index] $taps $target $parasitics
    }
    set sizes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sizes [[[$block findInst clock_root_delay$index] getMaster] getName]
    }
    puts [format "clock: %d delay cells at the port (%s), partition pins up to %.1f ps at the slow corner" \
        $count [join $sizes {, }] [partition_latest $taps]]
}
