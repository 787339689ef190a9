# Parasitics of a routed DEF

# Read the layout, and one cell library for the units of the RC figures
read_liberty $::env(EXTRACT_UNITS_LIB)
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the platform's via resistance, then extract with its rules
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF)"
