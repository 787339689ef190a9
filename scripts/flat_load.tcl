# Flat block from each level's netlist and parasitics

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach file $::env(CHECK_NETLISTS) {
    read_verilog $file
}
link_design -hier $::env(CHECK_TOP)

# Parasitics of the top, then of every copy of a block
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
}
foreach {instance spef} $::env(CHECK_BLOCK_SPEFS) {
    read_spef -path $instance $spef
}
report_parasitic_annotation

# Constraints of the block on the built tree
set ::env(CORNERS) $::env(CHECK_CORNER)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "flat: $::env(CHECK_TOP) in mode $::env(CHECK_MODE) at the $::env(CHECK_CORNER) corner"
