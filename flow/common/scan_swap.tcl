# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Shift enable, from its port
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
    error "scan: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $enable_net
}

# Replace each plain rising-edge flop by the scan flop of the same drive and threshold,
# under the same name so that the register names still match the RTL. The masters
# differ in pin count, so the instance is made anew rather than swapped. The scan
# input stays open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> suffix]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDFH$suffix]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# A flop that was not swapped stays out of the chains
if {[llength $kept]} {
    puts "scan: [llength $kept] storage cells without a scan twin, for example [lrange $kept 0 4]"
}
