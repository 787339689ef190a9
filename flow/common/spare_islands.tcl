# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_ISLAND_REACH)
set bin_um 1.0
set bin [expr {round($bin_um * $dbu)}]

# Read the island's roles and masters
set roles {}
foreach entry $::env(SPARE_ISLAND_CELLS) {
    lassign [split $entry :] role cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no master $cell for role $role"
    }
    lappend roles $role $master
}
foreach role {tiehi tielo} {
    if {![dict exists $roles $role]} {
        error "spares: SPARE_ISLAND_CELLS has no $role"
    }
}

# Rows by their lower edge, to keep the islands on them
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set ::spare_row_spans [dict create]
set ::spare_row_origin [$core yMin]
set ::spare_row_height $row_height
foreach row $rows {
    set box [$row getBBox]
    dict lappend ::spare_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc on_rows {x y} {
    set row_y [expr {$::spare_row_origin + ($y - $::spare_row_origin) / $::spare_row_height * $::spare_row_height}]
    if {![dict exists $::spare_row_spans $row_y]} {
        return 0
    }
    foreach span [dict get $::spare_row_spans $row_y] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# Collect the function's standard cells at their placed centres. Cells that global
# placement left off the rows are counted but not covered, as the legalizer moves
# them.
set cells {}
set off_rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    if {[string match spare_island* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![on_rows $x $y]} {
        incr off_rows
        continue
    }
    lappend cells [list $x $y $inst]
}
if {[llength $cells] == 0} {
    error "spares: no standard cells to cover"
}

# Cover the row beside each signal pin too, because the clock tree and routing stages
# add hold and slew buffers at the ports after this stage
set ports 0
set half_row [expr {$row_height / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $site_width), [$core xMax] - $site_width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $half_row), [$core yMax] - $half_row)}]
    if {![on_rows $x $y]} continue
    lappend cells [list $x $y $bterm pin]
    incr ports
}

# SPARE_ISLAND_ROW_PITCH covers every row, sampled at that pitch in um along the row
# and every fourth row, not only the rows that hold cells. A sparse level gets buffers
# from the clock tree and routing stages on long nets across its empty rows.
set points 0
if {[info exists ::env(SPARE_ISLAND_ROW_PITCH)] && $::env(SPARE_ISLAND_ROW_PITCH) ne ""} {
    set pitch [expr {round($::env(SPARE_ISLAND_ROW_PITCH) * $dbu)}]
    dict for {row_y spans} $::spare_row_spans {
        if {(($row_y - $::spare_row_origin) / $row_height) % 4 != 0} continue
        foreach span $spans {
            lassign $span x0 x1
            for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
                lappend cells [list $x [expr {$row_y + $half_row}] "" row]
                incr points
            }
        }
    }
}
puts "spares: [expr {[llength $cells] - $ports - $points}] standard cells, $ports pins and $points row points to cover, $off_rows cells off the rows"

# Islands of an earlier pass, which a second pass after placement repair tops up:
# only the cells beyond the reach of every island cell are covered again
set prior [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_island(\d+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    dict lappend prior $number [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set prior_centres {}
set prior_cells {}
dict for {number members} $prior {
    set x [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend prior_centres [list $x $y]
    lappend prior_cells $members
}
set first_index [expr {[dict size $prior] ? [tcl::mathfunc::max {*}[dict keys $prior]] + 1 : 0}]
if {[dict size $prior]} {
    set limit [expr {$reach * $dbu}]
    set beyond {}
    foreach entry $cells {
        lassign $entry cx cy
        set near 0
        foreach centre $prior_centres members $prior_cells {
            if {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1]) > $limit + 4 * $dbu} continue
            foreach member $members {
                if {abs($cx - [lindex $member 0]) + abs($cy - [lindex $member 1]) <= $limit} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {!$near} {
            lappend beyond $entry
        }
    }
    puts "spares: [dict size $prior] islands of an earlier pass, [llength $beyond] cells beyond their reach"
    set all_cells $cells
    set cells $beyond
} else {
    set all_cells $cells
}

# Count the cells in bins of 1 um
set counts [dict create]
foreach entry $cells {
    set key [list [expr {[lindex $entry 0] / $bin}] [expr {[lindex $entry 1] / $bin}]]
    dict incr counts $key
}
puts "spares: [llength $cells] standard cells in [dict size $counts] bins of $bin_um um"

# Bins within the reach of an island centre, centre to centre. The cover is checked
# cell by cell once the islands stand.
set radius [expr {int(floor($reach / $bin_um))}]
set ball {}
for {set dx -$radius} {$dx <= $radius} {incr dx} {
    set rest [expr {$radius - abs($dx)}]
    for {set dy -$rest} {$dy <= $rest} {incr dy} {
        lappend ball [list $dx $dy]
    }
}

proc island_gain {counts covered key ball} {
    lassign $key bx by
    set gain 0
    foreach offset $ball {
        set other [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
        if {[dict exists $counts $other] && ![dict exists $covered $other]} {
            incr gain [dict get $counts $other]
        }
    }
    return $gain
}

proc cover_bins {counts coveredName key ball} {
    upvar $coveredName covered
    lassign $key bx by
    set gained 0
    foreach offset $ball {
        set other [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
        if {[dict exists $counts $other] && ![dict exists $covered $other]} {
            dict set covered $other 1
            incr gained [dict get $counts $other]
        }
    }
    return $gained
}

# Candidate centres: the bins of the cells and pins to cover, where the bin's centre
# lies on a row. A pin beside the core's edge may leave its bin's centre off the rows,
# so its own bin is taken all the same.
set candidates {}
foreach entry $all_cells {
    set key [list [expr {[lindex $entry 0] / $bin}] [expr {[lindex $entry 1] / $bin}]]
    if {[dict exists $candidates $key]} continue
    if {[on_rows [expr {[lindex $key 0] * $bin + $bin / 2}] [expr {[lindex $key 1] * $bin + $bin / 2}]]
        || [lindex $entry 3] eq "pin"} {
        dict set candidates $key 1
    }
}

# First cover: greedy, each time the candidate that covers most of the cells still
# uncovered. Gains only fall, so a stale gain bounds the fresh one and only the head
# of the list is counted again.
set covered [dict create]
set queue {}
foreach key [dict keys $candidates] {
    lappend queue [list [island_gain $counts $covered $key $ball] $key]
}
set queue [lsort -integer -decreasing -index 0 $queue]
set greedy {}
set left [llength $cells]
while {$left > 0 && [llength $queue]} {
    lassign [lindex $queue 0] stale key
    set gain [island_gain $counts $covered $key $ball]
    set next [expr {[llength $queue] > 1 ? [lindex $queue 1 0] : 0}]
    if {$gain < $next} {
        set queue [lsort -integer -decreasing -index 0 [lreplace $queue 0 0 [list $gain $key]]]
        continue
    }
    set queue [lrange $queue 1 end]
    if {$gain == 0} break
    lappend greedy $key
    incr left -[cover_bins $counts covered $key $ball]
}
if {$left > 0} {
    set examples {}
    foreach entry $cells {
        set key [list [expr {[lindex $entry 0] / $bin}] [expr {[lindex $entry 1] / $bin}]]
        if {[dict exists $covered $key] || [llength $examples] >= 5} continue
        set name [expr {[lindex $entry 3] eq "row" ? "row point" : [[lindex $entry 2] getName]}]
        lappend examples [format "%s at (%.2f, %.2f)" $name \
            [expr {[lindex $entry 0] / double($dbu)}] [expr {[lindex $entry 1] / double($dbu)}]]
    }
    error "spares: $left cells out of reach of any candidate centre, such as [join $examples {, }]"
}

# Second cover: a sweep from the south-west, each time taking the first bin still
# uncovered and, of the candidates within reach of it, the one that covers most of
# the cells still uncovered. It lines islands up along narrow channels, where the
# greedy cover leaves slivers.
set covered [dict create]
set sweep {}
set order [lsort -integer -command {apply {{a b} {
    expr {([lindex $a 0] + [lindex $a 1]) - ([lindex $b 0] + [lindex $b 1])}}}} [dict keys $counts]]
foreach seed $order {
    if {[dict exists $covered $seed]} continue
    lassign $seed sx sy
    set best ""
    set best_gain -1
    foreach offset $ball {
        set key [list [expr {$sx + [lindex $offset 0]}] [expr {$sy + [lindex $offset 1]}]]
        if {![dict exists $candidates $key]} continue
        set gain [island_gain $counts $covered $key $ball]
        if {$gain > $best_gain} {
            set best $key
            set best_gain $gain
        }
    }
    if {$best eq ""} {
        error "spares: no candidate centre within reach of bin $seed"
    }
    lappend sweep $best
    cover_bins $counts covered $best $ball
}

# Keep the cover with fewer islands
puts "spares: greedy cover [llength $greedy] islands, sweep [llength $sweep]"
set centres [expr {[llength $sweep] < [llength $greedy] ? $sweep : $greedy}]
set chosen [llength $centres]

# Drop islands, the latest first, whose every bin another new island also covers
proc island_bins {counts key ball} {
    lassign $key bx by
    set bins {}
    foreach offset $ball {
        set other [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
        if {[dict exists $counts $other]} {
            lappend bins $other
        }
    }
    return $bins
}
set cover [dict create]
foreach key $centres {
    foreach other [island_bins $counts $key $ball] {
        dict incr cover $other
    }
}
set kept {}
foreach key [lreverse $centres] {
    set bins [island_bins $counts $key $ball]
    set needed 0
    foreach other $bins {
        if {[dict get $cover $other] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend kept $key
    } else {
        foreach other $bins {
            dict incr cover $other -1
        }
    }
}
set centres [lreverse $kept]
puts "spares: [llength $centres] islands ($chosen chosen, [expr {$chosen - [llength $centres]}] dropped) cover every cell within $reach um of an island centre"

# Spread the island's cells over three rows of about equal width, widest first
set lines {{} {} {}}
set widths {0 0 0}
foreach {role master} [lsort -stride 2 -index 1 -command {apply {{a b} {
    expr {[$b getWidth] - [$a getWidth]}}}} $roles] {
    set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset lines $line [concat [lindex $lines $line] [list $role $master]]
    lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
}

# Snap a location to the nearest row and site
proc snap {value origin step} {
    expr {$origin + round(double($value - $origin) / $step) * $step}
}

# Tie every input of a spare to TIELO but the NOR2's, which go to TIEHI. Each output
# is then a constant (0 from NOR2, AND2, OR2, AO22, XOR2 and the buffer, 1 from the
# inverters, NAND2, AOI22 and OAI22), and the flops' clocks and data are still. An AO22
# or AOI22 becomes an AND gate in a metal change by moving its A pair alone.
set high_roles {nor2}
set island_centres $prior_centres
set island_cells $prior_cells
set index $first_index
foreach key $centres {
    set prefix spare_island$index
    lassign $key bx by
    set centre_x [expr {$bx * $bin + $bin / 2}]
    set centre_y [expr {$by * $bin + $bin / 2}]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set members {}

    # Place the three rows about the centre
    set y [expr {$centre_y - $row_height}]
    foreach line $lines width $widths {
        set x [expr {$centre_x - $width / 2}]
        foreach {role master} $line {
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            set location_x [snap [expr {max($x, [$core xMin])}] [$core xMin] $site_width]
            set location_y [snap [expr {max($y, [$core yMin])}] [$core yMin] $row_height]
            $inst setLocation $location_x $location_y
            $inst setPlacementStatus PLACED
            lappend members [list [expr {$location_x + [$master getWidth] / 2}] \
                [expr {$location_y + $row_height / 2}]]
            set x [expr {$x + [$master getWidth]}]

            # Tie the inputs and leave the outputs open
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$role in $high_roles} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            if {$role eq "tiehi"} {
                [$inst findITerm H] connect $high
            } elseif {$role eq "tielo"} {
                [$inst findITerm L] connect $low
            }

            # Keep the combinational spares and ties out of repair. The flops stay free,
            # since a dont_touch flop stops the tree builder; their tied clock keeps
            # them off the tree and off the scan chains.
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        set y [expr {$y + $row_height}]
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    lappend island_centres [list $centre_x $centre_y]
    lappend island_cells $members
    incr index
}

# Measure each cell's distance to the nearest island cell, among the islands whose
# centre is within 4 um of the nearest centre
set margin [expr {4 * $dbu}]
set farthest 0
set farthest_name ""
foreach entry $all_cells {
    lassign $entry cx cy inst
    set by_centre {}
    foreach centre $island_centres {
        lappend by_centre [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
    }
    set limit [expr {[tcl::mathfunc::min {*}$by_centre] + $margin}]
    set nearest ""
    foreach distance $by_centre members $island_cells {
        if {$distance > $limit} continue
        foreach spare $members {
            set d [expr {abs($cx - [lindex $spare 0]) + abs($cy - [lindex $spare 1])}]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        if {[lindex $entry 3] eq "row"} {
            set farthest_name [format "row point (%.2f, %.2f)" [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
        } else {
            set farthest_name [$inst getName]
        }
    }
}
puts [format "spares: %d islands of %d cells, farthest cell %.2f um from an island cell (%s)" \
    $index [expr {[llength $roles] / 2}] [expr {$farthest / double($dbu)}] $farthest_name]
if {$farthest > 20 * $dbu} {
    error "spares: $farthest_name lies over 20 um from every island"
}
