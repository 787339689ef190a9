# Constraints and repair after the clock tree

# Order the scan chains by clock leaf, so that a flop's scan input mostly comes from a
# neighbour on the same leaf net, whose clock differs from its own only by the leaf's wire
source $::env(SCAN_ORDER_TCL)

# Read the constraints again, so that the port budgets count from the mean arrival of
# the built tree. The flow has dropped SDC_FILE by this step, so the path comes under
# a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair setup and hold on the propagated clock, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
