# Block floorplan: partitions, histogram SRAMs, rows and keep-outs

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set track_step 0.576

# Collect the partitions by index and the SRAMs by name
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "mlfq_partition"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend partitions [list $index $inst]
    } elseif {$master eq "fakeram7_256x32"} {
        lappend srams [list [$inst getName] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
puts "floorplan: [llength $partitions] partitions, [llength $srams] SRAMs"

# Place partitions 0 to 3 from west to east, below the band on the north edge
set partition_x [dict get $::block_plan partition_x0]
set partition_y [dict get $::block_plan partition_y]
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $partition_x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $partition_x $partition_y]
    set partition_x [expr {$partition_x + [dict get $::block_plan partition_pitch]}]
}

# Place the SRAMs upright in one row on the south edge of the core, centred.
# Each pair faces a logic channel: the first is mirrored so that its pins,
# on the west edge of the master, face east, and the second is not. The
# pairs stand back to back.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $::env(SRAM_CHANNEL)}]
set row_width [expr {[llength $srams] / 2 * $pair_width}]
set sram_x [expr {round(($core_x0 + $core_x1 - $row_width) / 2 / $track_step) * $track_step}]
foreach {first second} $srams {
    place_macro -macro_name [$first getName] -location [list $sram_x $core_y0] -orientation MY -exact
    set second_x [expr {$sram_x + $sram_width + $::env(SRAM_CHANNEL)}]
    place_macro -macro_name [$second getName] -location [list $second_x $core_y0] -orientation R0 -exact
    $first setPlacementStatus LOCKED
    $second setPlacementStatus LOCKED
    puts [format "floorplan: %s and %s at %.3f, facing a channel of %.1f um" \
        [$first getName] [$second getName] $sram_x $::env(SRAM_CHANNEL)]
    set sram_x [expr {$sram_x + $pair_width}]
}

# Remove the rows beside the partitions, so that the top's cells stay in the
# strip and the band above, and no short row between two partitions is left
# without taps
set partition_top [expr {$partition_y + [[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set rows_below [expr {round(($partition_y - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set rows_above [expr {round(($partition_top + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $rows_below && [$box yMin] < $rows_above} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: removed $removed rows beside the partitions"

# Keep top routing off M1 to M6 over the partitions. Top nets cross them on M7
# only. The blockage stops short of the edges by the depth of the partition's
# pins, so that the pins stay reachable.
set pin_depth 0
set partition_master [[lindex $partitions 0] getMaster]
set partition_height [$partition_master getHeight]
foreach mterm [$partition_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$box yMin] <= 0} {
                set pin_depth [expr {max($pin_depth, [$box yMax])}]
            } elseif {[$box yMax] >= $partition_height} {
                set pin_depth [expr {max($pin_depth, $partition_height - [$box yMin])}]
            }
        }
    }
}
set inset [expr {$pin_depth + round(0.2 * $dbu)}]
foreach inst $partitions {
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [expr {[$box yMin] + $inset}] [$box xMax] [expr {[$box yMax] - $inset}]
    }
}
puts [format "floorplan: routing blockages on M1 to M6 over the partitions, %.3f um inside their north and south edges" \
    [expr {$inset / double($dbu)}]]

# Hold the metal revision's tie pairs as synthesis wrote them. The flow's tie repair,
# which comes next, would otherwise give each load a tie of its own, and the scan
# stitch would remove the idle tie of every pair.
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match *u_metal_revision* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 16} {
    error "floorplan: $revision_ties metal revision ties, not 16"
}
puts "floorplan: $revision_ties metal revision ties held"

source [file join [file dirname [info script]] pins.tcl]
