# Flow table macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the banks and their way and depth bank by name (brackets may be escaped)
set banks {}
set ways 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {g_way\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> way bank]} {
        error "macros: [$inst getName] is no flow table bank"
    }
    lappend banks [list $way $bank [$inst getName]]
    set ways [expr {max($ways, $way + 1)}]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
}
if {[llength $banks] != 2 * $ways} {
    error "macros: [llength $banks] banks for $ways ways"
}

# Five columns, flush with the core's west and east edges. Every pin edge faces a logic
# channel: columns 1 and 2 face each other across channel A, columns 3 and 4 across
# channel B, and column 5 faces west across channel C, behind column 4. Columns 2 and 3
# stand back to back. The three channels share the width that the macros leave.
set columns $::env(MACRO_COLUMNS)
if {$columns != 5} {
    error "macros: the arrangement is drawn for 5 columns, not $columns"
}
set site_width 0.054
set back_gap $::env(MACRO_BACK_GAP)
set channel [expr {floor(($core_right - $core_left - 5 * $width - $back_gap) / 3 / $site_width) * $site_width}]
set column_x [list $core_left]
lappend column_x [expr {$core_left + $width + $channel}]
lappend column_x [expr {[lindex $column_x 1] + $width + $back_gap}]
lappend column_x [expr {[lindex $column_x 2] + $width + $channel}]
lappend column_x [expr {$core_right - $width}]

# Pins lie on the west edge as drawn, so mirrored columns face east
set column_orientation {MY R0 MY R0 R0}

# Stack the rows between the intake along the north edge and the result stages along
# the south edge. Rows and the stack's foot lie on a grid of 2.16 um, the common
# multiple of the cell rows and the M4 tracks, so that the pins of every macro lie on
# tracks.
set grid 2.16
set pitch [expr {ceil($height / 0.27) * 0.27}]
set rows [expr {(2 * $ways + $columns - 1) / $columns}]
set stack [expr {$rows * $pitch}]
set spare [expr {$core_top - $core_bottom - $stack}]
if {$spare < 0} {
    error "macros: a stack of $rows rows does not fit the core"
}
set stack_bottom [expr {$core_bottom + floor($spare * (1.0 - $::env(MACRO_NORTH_SHARE)) / $grid) * $grid}]

# Give each way one row across channel A or B, its bank 0 on the west side. The ways
# left over stand in column 5, their two banks in adjacent rows.
if {2 * $ways - 4 * $rows > $rows} {
    error "macros: $ways ways do not fit $rows rows"
}
foreach entry $banks {
    lassign $entry way bank name
    if {$way < 2 * $rows} {
        set column [expr {2 * ($way / $rows) + $bank}]
        set row [expr {$way % $rows}]
    } else {
        set column 4
        set row [expr {2 * ($way - 2 * $rows) + $bank}]
    }
    set x [lindex $column_x $column]
    set y [expr {$stack_bottom + ($rows - 1 - $row) * $pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $column_orientation $column]
    [$block findInst $name] setPlacementStatus LOCKED
}
puts [format "macros: %d banks in %d columns of %d, channels of %.2f um, stack from %.2f to %.2f um" \
    [llength $banks] $columns $rows $channel $stack_bottom [expr {$stack_bottom + $stack}]]
