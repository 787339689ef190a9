# Flow partition sign-off, release 2.2: the control class ECO in metal on release 2.1
include = ["signoff/mlfq_partition.limits.toml", "signoff/mlfq_partition_common.toml"]
design = "build/metal/mlfq_partition.json"
patience = 3

# the patched copy's synthesis and the changed layout
[files]
synth = "build/metal/mlfq_partition/synth/mlfq_partition.v"
def = "build/metal/mlfq_partition/final/mlfq_partition.def"
gds = "build/metal/mlfq_partition/final/mlfq_partition.gds"

# Every cell of release 2.1 stays where it is, fill included, so only metal and via
# layers change. Its pins and outline stay, and its LEF with them.
[frozen]
start = "build/mlfq_partition/final/mlfq_partition.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# a NAND2 and three AND-type spares of one island rewired: the two class nets, the three
# queue nets, four new nets and the island's TIELO net
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
