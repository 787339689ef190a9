# Routed block with extracted parasitics

# Read the libraries and the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTE_STEM).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract as sign-off does
source $::env(PROJECT_ROOT)/flow/common/extract_load.tcl
load_extracted $::env(ROUTE_STEM)

# Read the constraints on the built tree, after the parasitics, so that the
# port budgets count from the routed insertion
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Keep the slow corner's mean insertion for a later session of the fast corner alone
if {"slow" in $::env(CORNERS)} {
    set insertion [expr {[llength $::env(CORNERS)] > 1 ? [mean_clock_arrival core_clk slow] : [mean_clock_arrival core_clk]}]
    set channel [open $::env(RESULTS_DIR)/core_slow_insertion w]
    puts $channel [format %.1f $insertion]
    close $channel
}
