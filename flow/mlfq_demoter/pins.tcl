# Block pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Put a block port straight above or below each pin of one partition edge,
# on the partition pin's layer when that runs north and south
proc place_over_partition {inst index prefix edge_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match "${prefix}_*" $name]} continue
        set port "$prefix$index[string range $name [string length $prefix] end]"
        if {[$block findBTerm $port] eq "NULL"} {
            error "pins: no port $port for [$inst getName]/$name"
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        if {[[$shape getTechLayer] getDirection] ne "VERTICAL"} {
            set layer M5
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer $layer -location [list $x $edge_y] -force_to_die_boundary
        incr count
    }
    return $count
}

# Place descriptors on the north edge and results on the south edge, over their partition
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> index
    set north [place_over_partition $inst $index desc $die_top]
    set south [place_over_partition $inst $index result $die_bottom]
    puts "pins: $north descriptor pins above and $south result pins below [$inst getName]"
}

# Order the west edge from the south: register port, clocks and resets, then
# scan, each chain's input beside its output
set west {}
foreach pattern {reg_rdata* reg_ack reg_wdata* reg_addr* reg_write reg_req mgmt_clk mgmt_rst_n core_rst_n core_clk scan_en scan_mode} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    lappend west {*}[lsort -dictionary $names]
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    lappend west "scan_in\[$chains\]" "scan_out\[$chains\]"
    incr chains
}

# Space the west pins six M4 tracks apart along the strip and the gap below the partitions
set west_pitch 0.288
set west_y [expr {[$core yMin] / double($dbu) + 1.0}]
set west_top [expr {$west_y + ([llength $west] - 1) * $west_pitch}]
if {$west_top > [dict get $::block_plan partition_y]} {
    error [format "pins: %d west pins reach y %.3f um, beside partition 0" [llength $west] $west_top]
}
foreach port $west {
    place_pin -pin_name $port -layer M4 -location [list 0 $west_y] -force_to_die_boundary
    set west_y [expr {$west_y + $west_pitch}]
}
puts [format "pins: %d west pins from y %.3f to %.3f um, %d scan chains" \
    [llength $west] [expr {[$core yMin] / double($dbu) + 1.0}] $west_top $chains]

# Check that every port has a pin
set missing {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports without a pin: [lrange $missing 0 9]"
}
puts "pins: all [llength [$block getBTerms]] ports placed"
