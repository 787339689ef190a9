# Extracted parasitics of the loaded database

set ::extract_script [file join [file dirname [info script]] extract.tcl]

# Write the database as DEF and extract it in a session of the extractor that
# sign-off uses, whose parasitics the layout tool's own extraction misses by
# about 3% on the clock trunk, then read them at every corner. The kit has one
# set of rules, so every corner takes the same file.
proc load_extracted {stem} {
    set def $::env(RESULTS_DIR)/${stem}_extract.def
    set spef $::env(RESULTS_DIR)/${stem}.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_UNITS_LIB) [lindex $::env(LIB_FILES) 0]
    set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) \
        [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
    set log $::env(RESULTS_DIR)/${stem}_extract.log
    if {[catch {exec $::env(EXTRACT_EXE) -no_init -exit $::extract_script > $log 2>@1} result]} {
        error "extract: $result, see $log"
    }
    file delete $def
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    puts "extract: read $spef at [join $::env(CORNERS) {, }]"
}
