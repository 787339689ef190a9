# After the clock tree

source [file join [file dirname [info script]] cts_trunk.tcl]
source [file join [file dirname [info script]] cts_scan.tcl]

# Read the constraints again with the tree in place and wires estimated, so
# that the port budgets count from the measured insertion
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Repair against the new budgets and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
