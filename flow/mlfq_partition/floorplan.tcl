# Partition outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Add up the cells, each plain flop at the size of the scan twin that replaces it
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set macros 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
        set master [$db findMaster SDFH$suffix]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the planned utilization, macros counted as cells
set utilization $::env(CORE_UTILIZATION_TARGET)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: %.0f um2 of cells (%d flops at scan size), %.0f um2 of macros, core %.0f um2 at %.0f%%" \
    $cell_area $flops $macro_area $core_area [expr {100 * $utilization}]]

# Choose the height that keeps the block at 2:1 with that core. The block stands four
# partitions side by side with three channels between them, under a band for the
# descriptor port buffers and above a gap and the top's strip, so its width is 4 w + 3 c
# and its height h + a + b.
set channel $::env(BLOCK_CHANNEL)
set above $::env(BLOCK_BAND)
set below $::env(BLOCK_BELOW)
set margin $::env(CORE_MARGIN_UM)
proc block_width {height above below channel} {
    expr {(2 * ($height + $above + $below) - 3 * $channel) / 4}
}
set low 20.0
set high 400.0
for {set step 0} {$step < 60} {incr step} {
    set height [expr {($low + $high) / 2}]
    set width [block_width $height $above $below $channel]
    if {($width - 2 * $margin) * ($height - 2 * $margin) < $core_area} {
        set low $height
    } else {
        set high $height
    }
}

# The macros stand in columns, with bands for the intake above them and the result
# stages below. Where they need more height, the partition grows at 2:1 and the
# utilization falls below the target.
set columns $::env(MACRO_COLUMNS)
set macro_pitch [expr {ceil($macro_height / 0.27) * 0.27}]
set least_height [expr {ceil(double($macros) / $columns) * $macro_pitch + 2 * $::env(CORE_BAND_LEAST) + 2 * $margin}]
if {$height < $least_height} {
    set height $least_height
    set width [block_width $height $above $below $channel]
    puts [format "floorplan: the macro columns set the height, %.1f um" $height]
}

# Snap the core to whole sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(($width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set block_width [expr {4 * $die_width + 3 * $channel}]
set block_height [expr {$die_height + $above + $below}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%, block %.1f x %.1f um (%.2f:1)" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $block_width $block_height [expr {$block_width / $block_height}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
