# Scan chains and spare islands after global placement

# Stitch the chains first, so that the spare flops stay off them
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] .. common spare_islands.tcl]
