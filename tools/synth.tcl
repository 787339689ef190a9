# Synthesis of one level

# Take the design from the SYNTH_* variables of the make include
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top into $out"

# Read the libraries, the standard cells ahead of the macros
foreach lib $::env(SYNTH_LIBS) {
    read_liberty -cache $::env(SYNTH_CACHE) $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, in its own polarity, so that
# the sign-off register check and equivalence can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
link_design $top

# Keep the instantiated clock gates, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" -quiet]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep the metal revision's tie pairs and their nets, so that a metal-only change
# can move each bit to its other tie and the read mux still sees the bit
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*" -quiet *u_metal_revision*]
if {[llength $ties]} {
    set_dont_touch $ties
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties]]
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build and write the netlist
synthesize -effort $::env(SYNTH_EFFORT)
write_netlist $out.v

# Reports
set reports [file dirname $out]
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/timing.rpt
report_estimate -path_count 20 > $reports/estimate.rpt
report_results > $reports/results.rpt
puts "synth: done"
