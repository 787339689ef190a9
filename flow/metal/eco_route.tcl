# Metal-only ECO procedures

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no driver"
}

proc eco_expect {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: [$inst getName] is $master, not $pattern"
    }
}

proc eco_at {inst} {
    lassign [$inst getLocation] x y
    return [format "%.3f %.3f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Every net whose pins change is routed again
set ::touched [dict create]
proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

# Move one pin to another net. Spares and their ties are dont_touch, which is lifted
# for the move alone.
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    eco_touch $old
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts "eco: [$inst getName]/$pin to [$net getName]"
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    return [odb::dbNet_create $::block $name]
}

# Note every cell's master, place and orientation before the change
proc eco_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Route the touched nets afresh while every other routed net is held as a special
# net, since the router otherwise rips up and reroutes neighbours, clock nets included
proc eco_route {} {
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $::touched] nets to route: [join [lsort [dict keys $::touched]] { }]"
    set channel [open $::env(RESULTS_DIR)/$::env(ECO_OUT)_nets.txt w]
    puts $channel [join [lsort [dict keys $::touched]] "\n"]
    close $channel
    global_route -end_incremental

    set held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $::touched [$net getName]] || [$net getWire] eq "NULL"} continue
        $net setSpecial
        lappend held $net
    }
    puts "eco: [llength $held] nets held"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    foreach net $held {
        $net clearSpecial
    }
}

# Stop if any cell was added, removed, moved, flipped or resized
proc eco_same_cells {before} {
    set after [eco_cells]
    if {[dict size $after] != [dict size $before]} {
        error "eco: [dict size $before] cells before, [dict size $after] after"
    }
    dict for {name cell} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
            error "eco: $name changed from $cell"
        }
    }
    puts "eco: [dict size $after] cells, none added, removed, moved or resized"
}

proc eco_write {} {
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
    write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
    puts "eco: written to $::env(ECO_OUT).odb"
}
