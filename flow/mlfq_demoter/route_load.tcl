# Routed block with extracted parasitics

# Read the libraries and the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTE_STEM).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract once and give every corner the same parasitics, as the kit has one
# set of rules. Reading the file for each corner keeps fast-corner hold exact.
# A round after sign-off reads sign-off's own parasitics of each corner instead.
if {[info exists ::env(SIGNOFF_SPEF_DIR)]} {
    set files [dict create slow SS.spef fast FF.spef typical TT.spef]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file join $::env(SIGNOFF_SPEF_DIR) [dict get $files $corner]]
    }
} else {
    set spef $::env(RESULTS_DIR)/$::env(ROUTE_STEM).spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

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
