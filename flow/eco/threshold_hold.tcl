# Threshold hold ECO on the routed block

set ::env(ROUTE_STEM) $::env(ECO_START)
source $::env(PROJECT_ROOT)/flow/mlfq_demoter/route_load.tcl
source $::env(PROJECT_ROOT)/flow/mlfq_demoter/cts_clock.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One instance by name, or stop
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# The net on one pin, or stop
proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The driving instance of a net
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: [$net getName] has no driver"
}

# Step back over buffers to the net that the logic drives
proc eco_unbuffered {net} {
    while 1 {
        set driver [eco_driver $net]
        if {![string match BUFx* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [eco_pin_net $driver A]
    }
}

# Check one pin of an instance against a cell name pattern
proc eco_expect {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: [$inst getName] is $master, not $pattern"
    }
}

# Add one cell, joined to the given nets, at the mean place of the cells that it
# joins on nets of few pins
set added {}
proc eco_cell {name master pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::added $inst
    return $inst
}

# A new net
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    return [odb::dbNet_create $::block $name]
}

# Move one load pin to another net
proc eco_move {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Note every start cell with its master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: start database has [dict size $start_cells] cells"

remove_fillers
global_route -start_incremental

# Find the nets that the change joins. Synthesis maps sweep_enable's next
# value either as an AO32 of the keep term, its own output and the run term
# behind an inverter (release 1.0), or as one AOI22 whose keep input already
# joins the keep and run terms (release 2.0).
set sweep [eco_inst {u_regfile.sweep_enable$_SDFFE_PP1P_}]
set sweep_own [[eco_pin_net $sweep QN] getName]
set sweep_driver [eco_driver [eco_pin_net $sweep D]]
if {[string match INVx* [[$sweep_driver getMaster] getName]]} {
    set sweep_logic [eco_driver [eco_pin_net $sweep_driver A]]
    eco_expect $sweep_logic AO32x*
    if {[[eco_pin_net $sweep_logic A2] getName] ne $sweep_own} {
        error "eco: sweep_enable's hold term is not on its own output"
    }
    set control_write [eco_pin_net $sweep_logic B2]
    set keep_terms [list [eco_pin_net $sweep_logic A1] [eco_pin_net $sweep_logic A3]]
} else {
    set sweep_logic $sweep_driver
    eco_expect $sweep_logic AOI22x*
    if {[[eco_pin_net $sweep_logic A1] getName] eq $sweep_own} {
        set keep_terms [list [eco_pin_net $sweep_logic A2]]
        set write_pins {B1 B2}
    } elseif {[[eco_pin_net $sweep_logic A2] getName] eq $sweep_own} {
        set keep_terms [list [eco_pin_net $sweep_logic A1]]
        set write_pins {B1 B2}
    } elseif {[[eco_pin_net $sweep_logic B1] getName] eq $sweep_own} {
        set keep_terms [list [eco_pin_net $sweep_logic B2]]
        set write_pins {A1 A2}
    } elseif {[[eco_pin_net $sweep_logic B2] getName] eq $sweep_own} {
        set keep_terms [list [eco_pin_net $sweep_logic B1]]
        set write_pins {A1 A2}
    } else {
        error "eco: sweep_enable's hold term is not on its own output"
    }

    # The CONTROL write decode also clears the keep term, the write data does not
    set keep_inputs {}
    foreach iterm [[eco_driver [lindex $keep_terms 0]] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend keep_inputs [[$iterm getNet] getName]
        }
    }
    set control_write ""
    foreach pin $write_pins {
        if {[[eco_pin_net $sweep_logic $pin] getName] in $keep_inputs} {
            set control_write [eco_pin_net $sweep_logic $pin]
        }
    }
    if {$control_write eq ""} {
        error "eco: sweep_enable's write term not found"
    }
}

set broadcast_gate [eco_inst {u_broadcast.g_partition[0].u_clock_gate.u_cell}]
set broadcast_phase [eco_unbuffered [eco_pin_net $broadcast_gate ENA]]
set phase_decode [eco_driver $broadcast_phase]
eco_expect $phase_decode AND3x*
set thr_valid [eco_inst {u_broadcast.thr_valid[0]$_SDFF_PP0_}]
set thr_logic [eco_driver [eco_unbuffered [eco_pin_net $thr_valid D]]]
eco_expect $thr_logic AND2x*
set scan_run ""
foreach pin {A B} {
    if {[[eco_unbuffered [eco_pin_net $thr_logic $pin]] getName] ne [$broadcast_phase getName]} {
        set scan_run [eco_pin_net $thr_logic $pin]
    }
}
if {$scan_run eq ""} {
    error "eco: thr_valid's reset term not found"
}

set position_low {}
foreach bit {0 1 2 3 4} {
    lappend position_low [eco_pin_net [eco_inst "u_epoch_scan.position\[$bit\]\$_SDFFE_PP0P_"] QN]
}
set start_low [eco_pin_net [eco_inst {u_epoch_scan.start_delay[1]$_SDFF_PP0_}] QN]
set wdata_low [eco_pin_net [eco_inst {u_reg_frontend.request_wdata[1]$_DFF_P_}] QN]
set address_low {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend address_low [eco_pin_net [eco_inst "u_reg_frontend.request_address\[$bit\]\$_DFF_P_"] QN]
}
set read_control [eco_inst {u_regfile.read_data[1]$_DFF_P_}]
set read_status [eco_inst {u_regfile.read_data[18]$_DFF_P_}]

# Check that the phase decode reaches only the broadcast: four clock gates and thr_valid
set phase_loads {}
foreach iterm [$broadcast_phase getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend phase_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
}
puts "eco: [$broadcast_phase getName] from [$phase_decode getName] drives [llength $phase_loads] pins"

# Registers: the hold, its sample and set pending, as scan flops
set flop SDFHx1_ASAP7_75t_L
set hold_low [eco_net eco_threshold_hold_n]
set sample_low [eco_net eco_held_sample_n]
set pending_low [eco_net eco_set_pending_n]
set hold_next [eco_net eco_threshold_hold_d]
set sample_next [eco_net eco_held_sample_d]
set pending_next [eco_net eco_set_pending_d]
set hold_flop [eco_cell {u_regfile.threshold_hold$_SDFFE_PP0P_} $flop [dict create D $hold_next QN $hold_low]]
set sample_flop [eco_cell {u_epoch_scan.held_sample$_DFF_P_} $flop [dict create D $sample_next QN $sample_low]]
set pending_flop [eco_cell {u_epoch_scan.set_pending$_SDFFE_PP0P_} $flop [dict create D $pending_next QN $pending_low]]

# Hold: load bit 1 of a CONTROL write, keep it otherwise, clear it in reset
set hold [eco_net eco_threshold_hold]
set wdata [eco_net eco_request_wdata_1]
eco_cell eco_hold_out INVx1_ASAP7_75t_L [dict create A $hold_low Y $hold]
eco_cell eco_wdata_out INVx1_ASAP7_75t_L [dict create A $wdata_low Y $wdata]
if {[llength $keep_terms] == 2} {
    eco_cell eco_hold_next AO32x1_ASAP7_75t_L [dict create A1 [lindex $keep_terms 0] A2 $hold A3 [lindex $keep_terms 1] \
        B1 $wdata B2 $control_write Y $hold_next]
} else {
    eco_cell eco_hold_next AO22x1_ASAP7_75t_L [dict create A1 [lindex $keep_terms 0] A2 $hold \
        B1 $wdata B2 $control_write Y $hold_next]
}

# First broadcast cycle: the broadcast phase at position 0
set position_zero [eco_net eco_position_zero]
set first [eco_net eco_first_broadcast]
set first_low [eco_net eco_first_broadcast_n]
eco_cell eco_position_decode AND5x1_ASAP7_75t_L [dict create A [lindex $position_low 0] B [lindex $position_low 1] \
    C [lindex $position_low 2] D [lindex $position_low 3] E [lindex $position_low 4] Y $position_zero]
eco_cell eco_first AND2x2_ASAP7_75t_L [dict create A $position_zero B $broadcast_phase Y $first]
eco_cell eco_first_out INVx1_ASAP7_75t_L [dict create A $first Y $first_low]

# Sent: the hold in the first cycle, its sample in the other 27, inverted
set sent [eco_net eco_broadcast_sent]
eco_cell eco_sent AO22x1_ASAP7_75t_L [dict create A1 $first A2 $hold_low B1 $first_low B2 $sample_low Y $sent]
eco_cell eco_sample_next INVx1_ASAP7_75t_L [dict create A $sent Y $sample_next]

# Gate broadcast_valid: move every load of the phase decode behind the new gate
set broadcast_valid [eco_net eco_broadcast_valid]
foreach load $phase_loads {
    eco_move [lindex $load 0] [lindex $load 1] $broadcast_valid
}
eco_cell eco_broadcast_gate AND2x2_ASAP7_75t_L [dict create A $broadcast_phase B $sent Y $broadcast_valid]

# Set pending: set at the first cycle of a broadcast that is sent, cleared at the scan's start
set pending [eco_net eco_set_pending]
set pending_term [eco_net eco_set_pending_term]
eco_cell eco_pending_out INVx1_ASAP7_75t_L [dict create A $pending_low Y $pending]
eco_cell eco_pending_term AO22x1_ASAP7_75t_L [dict create A1 $first A2 $hold_low B1 $start_low B2 $pending Y $pending_term]
eco_cell eco_pending_next AND2x2_ASAP7_75t_L [dict create A $pending_term B $scan_run Y $pending_next]

# Address decode of CONTROL (0x0008) and STATUS (0x0004)
set high_zero [eco_net eco_address_high_zero]
set middle_zero [eco_net eco_address_middle_zero]
set low_zero [eco_net eco_address_low_zero]
set address_2 [eco_net eco_request_address_2]
set address_3 [eco_net eco_request_address_3]
set control_select [eco_net eco_control_select]
set status_select [eco_net eco_status_select]
eco_cell eco_address_high AND5x1_ASAP7_75t_L [dict create A [lindex $address_low 15] B [lindex $address_low 14] \
    C [lindex $address_low 13] D [lindex $address_low 12] E [lindex $address_low 11] Y $high_zero]
eco_cell eco_address_middle AND5x1_ASAP7_75t_L [dict create A [lindex $address_low 10] B [lindex $address_low 9] \
    C [lindex $address_low 8] D [lindex $address_low 7] E [lindex $address_low 6] Y $middle_zero]
eco_cell eco_address_low AND4x1_ASAP7_75t_L [dict create A [lindex $address_low 5] B [lindex $address_low 4] \
    C [lindex $address_low 1] D [lindex $address_low 0] Y $low_zero]
eco_cell eco_address_2 INVx1_ASAP7_75t_L [dict create A [lindex $address_low 2] Y $address_2]
eco_cell eco_address_3 INVx1_ASAP7_75t_L [dict create A [lindex $address_low 3] Y $address_3]
eco_cell eco_control_decode AND5x1_ASAP7_75t_L [dict create A $high_zero B $middle_zero C $low_zero \
    D [lindex $address_low 2] E $address_3 Y $control_select]
eco_cell eco_status_decode AND5x1_ASAP7_75t_L [dict create A $high_zero B $middle_zero C $low_zero \
    D $address_2 E [lindex $address_low 3] Y $status_select]

# Read data: CONTROL bit 1 and STATUS bit 18 join the bits that read 0 there today
foreach {reader select value name} [list $read_control $control_select $hold control $read_status $status_select $pending status] {
    set old [eco_pin_net $reader D]
    set merged [eco_net eco_read_${name}_d]
    eco_move $reader D $merged
    eco_cell eco_read_$name AO21x1_ASAP7_75t_L [dict create A1 $select A2 $value B $old Y $merged]
}

# Place each new cell at the mean place of the start cells on its nets of few pins,
# then twice more to draw cells that join only new cells
proc eco_place_guess {inst new} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[lsearch -exact $new $peer] >= 0 && ![$peer isPlaced]} continue
            lassign [$peer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach pass {1 2 3} {
    foreach inst $added {
        set place [eco_place_guess $inst $added]
        if {$place ne ""} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "eco: no place found for [$inst getName]"
    }
}

# Legalize the new cells alone: the start cells are locked meanwhile
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Clock each new flop from the nearest leaf buffer of core_clk's register tree. A
# leaf counts when it clocks flops alone: the leaves that drive the SRAMs and
# the branch buffers run about 70 to 170 ps early by the clock plan.
proc eco_register_leaf {net} {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
proc eco_leaf {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach net [$::block getNets] {
        if {![eco_register_leaf $net]} continue
        lassign [[eco_driver $net] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
foreach inst [list $hold_flop $sample_flop $pending_flop] {
    lassign [eco_leaf $inst] leaf distance
    [$inst findITerm CLK] connect $leaf
    puts [format "eco: %s clocked by %s, %.1f um from its buffer" [$inst getName] [$leaf getName] [expr {double($distance) / $dbu}]]
}

# Stitch the new flops into the chain ahead of a neighbouring flop, so that the
# chain keeps its ends and gains their length
proc eco_stitch {flops before} {
    set into [eco_pin_net $before SI]
    set enable [eco_pin_net $before SE]
    foreach inst $flops {
        [$inst findITerm SI] connect $into
        [$inst findITerm SE] connect $enable
        set into [eco_pin_net $inst QN]
    }
    eco_move $before SI $into
    puts "eco: [llength $flops] flops stitched ahead of [$before getName]"
}
eco_stitch [list $hold_flop] $sweep
eco_stitch [list $sample_flop $pending_flop] [eco_inst {u_epoch_scan.phase[0]$_SDFFE_PP0P_}]

foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: added %-40s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Route the nets whose pins changed afresh
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] { }]"
global_route -end_incremental

# Free the nets whose low wiring crosses a new cell, since its pins need that room
set cell_boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set low_layers {M1 M2 V1}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getBottomLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getName] ni $low_layers} continue
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set crossing 0
        foreach cell $cell_boxes {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                set crossing 1
                break
            }
        }
        if {$crossing} {
            dict set freed [$net getName] $net
            break
        }
    }
}
puts "eco: [dict size $freed] neighbouring nets cross the new cells and stay free: [join [lsort [dict keys $freed]] { }]"

# Hold every other net while the changed nets are routed. The router keeps a special
# net's wiring as it is, but rips up and reroutes ordinary neighbours to clear its own
# violations, which FIXED wires and dont_touch do not stop.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $freed [$net getName]]
        || [$net getWire] eq "NULL"} continue
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] nets held"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Release the held nets
foreach net $held {
    $net clearSpecial
}

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
puts "eco: [llength $added] cells added, written to $::env(ECO_OUT).odb"

# Time the routed change on its own extraction, with the new flops' clock arrivals
load_extracted $::env(ECO_OUT)
foreach scene $::env(CORNERS) {
    puts [format "eco: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
foreach inst [list $hold_flop $sample_flop $pending_flop] {
    set pin [get_pins [$inst getName]/CLK]
    foreach scene $::env(CORNERS) {
        puts [format "eco: %s clock at %s %.1f ps" [$inst getName] $scene [clock_latency $pin $scene]]
    }
    report_checks -through [get_pins [$inst getName]/D] -path_delay max -format end
    report_checks -from [get_pins [$inst getName]/CLK] -path_delay max -format end
}
report_checks -through [get_nets eco_broadcast_valid] -path_delay min_max -format end
