# Netlist and parasitic estimate of a layout

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
if {[info exists ::env(CHECK_LIBS)]} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
}
read_def $::env(CHECK_DEF)

# Write the netlist without cells that have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
puts "views: netlist $::env(CHECK_NETLIST)"

# Extract a routed layout, or estimate wires from the placement before routing. The units
# of the written parasitics come from the libraries, so neither runs without them.
if {[info exists ::env(CHECK_SPEF)]} {
    if {![info exists ::env(CHECK_LIBS)]} {
        error "views: parasitics asked for without libraries"
    }
    if {[info exists ::env(CHECK_RCX_RULES)]} {
        source $::env(CHECK_RC)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
        write_spef $::env(CHECK_SPEF)
        puts "views: extracted parasitics $::env(CHECK_SPEF)"
    } else {
        source $::env(CHECK_RC)
        estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
        puts "views: placement parasitics $::env(CHECK_SPEF)"
    }
}
