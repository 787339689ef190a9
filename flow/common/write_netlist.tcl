# Netlist of one step for the equivalence check

read_db $::env(RESULTS_DIR)/$::env(NETLIST_STEM).odb
set block [ord::get_db_block]

# Take off the ports that the RTL ties low, such as the scan outputs. The database is not
# written back, so this holds for the netlist alone.
set dropped 0
foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} port
    foreach pattern $::env(NETLIST_DROP_PORTS) {
        if {[string match $pattern $port]} {
            odb::dbBTerm_destroy $bterm
            incr dropped
            break
        }
    }
}
puts "netlist: $dropped ports dropped"

# Leave out the cells without function
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT)"
