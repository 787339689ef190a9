# Scan chains and revision ties after global placement

set here [file dirname [info script]]
source [file join $here place_scan.tcl]
source [file join $here place_revision.tcl]
