# Metal revision ECO on the routed block

source [file join [file dirname [info script]] eco_route.tcl]
set start_cells [eco_cells]

source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# Move every load of each bit's TIELO to its TIEHI where the new revision is 1
set revision $::env(ECO_METAL_REVISION)
foreach bit {0 1 2 3 4 5 6 7} {
    if {!(($revision >> $bit) & 1)} continue
    set high [eco_inst "u_regfile.u_metal_revision.g_bit\[$bit\].u_high"]
    set low [eco_inst "u_regfile.u_metal_revision.g_bit\[$bit\].u_low"]
    eco_expect $high TIEHI*
    eco_expect $low TIELO*
    set high_net [eco_pin_net $high H]
    set low_net [eco_pin_net $low L]
    set loads {}
    foreach iterm [$low_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] == 0} {
        error "eco: revision bit $bit has no load on [$low_net getName]"
    }
    foreach iterm [$high_net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "eco: revision bit $bit's TIEHI already drives [[$iterm getInst] getName]"
        }
    }
    foreach load $loads {
        eco_connect {*}$load $high_net
    }
    puts "eco: revision bit $bit from [$high getName] at [eco_at $high], [llength $loads] loads"
}

eco_route
eco_same_cells $start_cells
eco_write
