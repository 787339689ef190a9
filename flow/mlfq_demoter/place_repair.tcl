# Setup repair at placement

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move each result port's buffer right under its partition pin, so that the
# partition drives a short stub and the buffer drives the wire across the strip.
# The buffers that repair put between them are taken out again.
set moved 0
set between {}
foreach bterm [$block getBTerms] {
    if {![string match result* [$bterm getName]]} continue
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} continue

    # Walk back through single-input buffers to the partition pin
    set input [$buffer findITerm A]
    set source ""
    set chain {}
    while {$source eq ""} {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            set source $driver
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend chain [$inst getName]
            set input [$inst findITerm A]
        } else {
            break
        }
    }
    if {$source eq ""} continue

    set pin [$source getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[[[$source getInst] getBBox] yMin] - round(3.0 * $dbu)}]
    $buffer setLocation $x $y
    lappend between {*}$chain
    incr moved
}
# Name only plain instances, since remove_buffers strips every buffer of the
# design when a name matches nothing
set between [lsearch -all -inline -regexp $between {^\w+$}]
if {[llength $between]} {
    remove_buffers {*}$between
}
puts "place: $moved result port buffers moved under their partition pins, [llength $between] buffers between them removed"

# Repair setup with ideal clocks, then legalize. Hold waits for the tree.
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup

# Top up the spare islands for the buffers that repair put beyond their reach,
# before the last legalization
source [file join [file dirname [info script]] .. common spare_islands.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
