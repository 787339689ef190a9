# Scan chains, revision ties and spare islands after global placement

# Stitch the chains first, so that the spare flops stay off them
set here [file dirname [info script]]
source [file join $here place_scan.tcl]
source [file join $here place_revision.tcl]
source [file join $here .. common spare_islands.tcl]
