# Block outline

# Find the partitions and read their size from the abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlfq_partition"} {
        lappend partitions $inst
    }
}
if {![llength $partitions]} {
    error "outline: no instance of mlfq_partition in the netlist"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
puts "outline: [llength $partitions] partitions of $partition_width x $partition_height um"

# Keep partition origins on 0.576 um, the common pitch of the M1 to M7 tracks,
# so that their pins stay on the top's tracks
set track_step 0.576
set margin_x [expr {3 * $track_step}]
set margin_y 2.16
set partition_pitch [expr {ceil(($partition_width + $::env(PARTITION_CHANNEL)) / $track_step) * $track_step}]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel > 12.0} {
    error "outline: channel of $channel um between partitions, over 12 um"
}

# Stack the strip, the gap, the partitions and the band for the descriptor
# port buffers from the south edge
set partition_y [expr {ceil(($margin_y + $::env(STRIP_HEIGHT) + $::env(STRIP_GAP)) / $track_step) * $track_step}]
# Round the core up to whole sites and rows, which the floorplan would cut off
set site_width 0.054
set row_height 0.27
set core_width [expr {([llength $partitions] - 1) * $partition_pitch + $partition_width}]
set core_height [expr {$partition_y + $partition_height + $::env(NORTH_BAND) - $margin_y}]
set core_x1 [expr {$margin_x + ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_y1 [expr {$margin_y + ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
set ::env(CORE_AREA) [list $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [list 0 0 $die_x1 $die_y1]
puts [format "outline: die %.3f x %.3f um (%.2f:1), channels %.3f um, partitions from y %.3f um" \
    $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] $channel $partition_y]

# Hand the partition positions to the floorplan script
set ::block_plan [dict create \
    partition_x0 $margin_x \
    partition_y $partition_y \
    partition_pitch $partition_pitch]
