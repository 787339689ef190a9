# Views of a level for the level above

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    error "abstract: one corner a session, not $view_corner"
}
set stem $::env(ABSTRACT_SOURCE)
set design $::env(DESIGN_NAME)
set out $::env(ABSTRACT_DIR)

# Load the step with this corner's views alone and the constraints without drivers, in
# the functional mode with scan held off
unset -nocomplain ::env(FLOW_SCAN_FREE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stem 0] >= 5} {
    source [file join [file dirname [info script]] extract_load.tcl]
    load_extracted ${stem}_views_$view_corner
} elseif {[string index $stem 0] >= 3} {
    estimate_parasitics -placement
}
if {[string index $stem 0] >= 4} {
    set_propagated_clock [all_clocks]
}

# Timing model without source latency, and the LEF
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name ${design}_$view_corner $out/${design}_$view_corner.lib
puts "abstract: $out/${design}_$view_corner.lib from $stem"
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "abstract: $out/$design.lef from $stem"
