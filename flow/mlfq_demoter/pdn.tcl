# Block power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partitions' pitch, centre line and lower edge from their placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set partition_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlfq_partition"} {
        lappend partition_x [lindex [$inst getLocation] 0]
        set partition_y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
        set partition_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    }
}
set partition_x [lsort -integer $partition_x]
set partition_pitch [expr {([lindex $partition_x 1] - [lindex $partition_x 0]) / double($dbu)}]
set partition_centre [expr {[lindex $partition_x 0] / double($dbu) + $partition_width / 2}]

# The drop analysis takes each partition's current from the midpoints of its
# M6 supply pins, so the whole 0.21 A of a rail enters the top grid on the
# partition's centre line. M9 repeats at a quarter of the partition pitch,
# and the centres of a VSS and VDD pair lie 1.3 um either side of each
# centre line.
set m9_pitch [expr {$partition_pitch / 4}]
set m9_offset [expr {fmod($partition_centre - 1.3 - $core_x0, $m9_pitch)}]

# Put an M8 pair on each pair of the partitions' M6 pins, whose first pair
# is centred 1.785 um above the partition's edge
set m8_offset [expr {fmod($partition_y + 1.785 - 1.3 - $core_y0, 5.4)}]
puts [format "pdn: M8 pitch 5.4 offset %.3f, M9 pitch %.3f offset %.3f um" $m8_offset $m9_pitch $m9_offset]

# Core grid: rails and M5 and M6 straps for the strip, M7 to M9 over the whole block
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart, since pdngen's default array breaks the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart, since the default array breaks the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps at the core grid's pitch join the M6 supply pins to
# the M8 straps. They are placed from the partition's own edge, so that a VSS
# and VDD pair stands astride its centre line.
define_pdn_grid -name partition -macro -cells mlfq_partition -voltage_domains CORE -halo 0
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 0.448
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# Histogram SRAMs: M5 straps across their M4 supply stripes
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
