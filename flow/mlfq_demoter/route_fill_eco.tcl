# Timing ECO after the filler cells

# Run the ECO in a session of its own on the database just written, so
# that the constraints are read afresh on the extracted routes. It writes the
# same database back, which the flow then copies to 5_route.
set ::env(ECO_IN) 5_3_fillcell
set ::env(ECO_OUT) 5_3_fillcell
set script [file join [file dirname [info script]] route_eco.tcl]
puts "eco: $script on 5_3_fillcell"
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
