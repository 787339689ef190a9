# Metal revision ties beside the read mux

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the sixteen ties by name, after the floorplan's tie repair
set ties [dict create]
foreach inst [$block getInsts] {
    if {![regexp {u_metal_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} continue
    dict set ties $bit $kind $inst
}
set count 0
for {set bit 0} {$bit < 8} {incr bit} {
    foreach {kind master} {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R} {
        if {![dict exists $ties $bit $kind]} {
            error "revision: no u_$kind tie for bit $bit"
        }
        set inst [dict get $ties $bit $kind]
        if {[[$inst getMaster] getName] ne $master || ![$inst isDoNotTouch]} {
            error "revision: [$inst getName] is [[$inst getMaster] getName], dont_touch [$inst isDoNotTouch]"
        }
        incr count
    }

    # Check that the low tie still drives its bit into the read mux
    set net [[[dict get $ties $bit low] findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        error "revision: bit $bit's low tie drives nothing"
    }
}

# Find the end of the read mux: the register file's read_data flops of the bits that
# the ties feed. The cells that drive their D pins spread over the whole mux, so
# their centre can lie 30 um from the flops.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![regexp {^u_regfile\.read_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] || $bit > 7} continue
    if {![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $xs] != 8} {
    error "revision: [llength $xs] read_data flops of bits 7 to 0, not 8"
}
set centre_x [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]]}]
set centre_y [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]}]

# Place two rows of four pairs at the flops' centre, each bit's high tie west of its low tie
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pair_width [expr {[[[dict get $ties 0 high] getMaster] getWidth] + [[[dict get $ties 0 low] getMaster] getWidth]}]
set x0 [expr {[$core xMin] + ($centre_x - 2 * $pair_width - [$core xMin]) / $site_width * $site_width}]
set y0 [expr {[$core yMin] + ($centre_y - [$core yMin]) / $row_height * $row_height}]
for {set bit 0} {$bit < 8} {incr bit} {
    set x [expr {$x0 + ($bit % 4) * $pair_width}]
    set y [expr {$y0 + ($bit / 4) * $row_height}]
    foreach kind {high low} {
        set inst [dict get $ties $bit $kind]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}
puts [format "revision: %d ties in two rows at %.2f %.2f, beside the %d read_data flops of bits 7 to 0" \
    $count [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [llength $xs]]
