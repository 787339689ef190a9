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

# Four columns. The outer ones stand flush with the core's edges and face inward, and
# the two centre ones stand back to back, so that each logic channel between them has
# the pins of both banks of a way on either side.
set middle [expr {($core_left + $core_right) / 2}]
set back_gap $::env(MACRO_BACK_GAP)
set column_x [list $core_left \
    [expr {$middle - $back_gap / 2 - $width}] \
    [expr {$middle + $back_gap / 2}] \
    [expr {$core_right - $width}]]

# Pins lie on the west edge as drawn, so mirrored columns face east
set column_orientation {MY R0 MY R0}

# Stack the rows between the intake along the north edge and the result stages along
# the south edge, two ways to a row. Rows and the stack's foot lie on a grid of 2.16 um,
# the common multiple of the cell rows and the M4 tracks, so that the pins of every
# macro lie on tracks.
set grid 2.16
set pitch [expr {ceil($height / 0.27) * 0.27}]
set rows [expr {($ways + 1) / 2}]
set stack [expr {$rows * $pitch}]
set spare [expr {$core_top - $core_bottom - $stack}]
if {$spare < 0} {
    error "macros: a stack of $rows rows does not fit the core"
}
set stack_bottom [expr {$core_bottom + floor($spare * (1.0 - $::env(MACRO_NORTH_SHARE)) / $grid) * $grid}]

foreach entry $banks {
    lassign $entry way bank name
    set column [expr {2 * ($way % 2) + $bank}]
    set row [expr {$way / 2}]
    set x [lindex $column_x $column]
    set y [expr {$stack_bottom + ($rows - 1 - $row) * $pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $column_orientation $column]
    [$block findInst $name] setPlacementStatus LOCKED
}
puts [format "macros: %d banks in 4 columns of %d, stack from %.2f to %.2f um" \
    [llength $banks] $rows $stack_bottom [expr {$stack_bottom + $stack}]]
