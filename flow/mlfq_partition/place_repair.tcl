# Setup repair at placement

# Repair setup on placement parasitics, then legalize again. Hold waits for the clock tree.
# The barred cells are named again, because this step of the flow does not load them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
