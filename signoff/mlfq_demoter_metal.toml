# Demoter block sign-off, release 2.2: the metal revision on release 2.1, with the
# partition of the control class ECO
include = ["signoff/mlfq_demoter.limits.toml", "signoff/mlfq_demoter_common.toml"]
design = "build/metal/mlfq_demoter.json"
patience = 3

# the patched copy's synthesis and the changed layout
[files]
synth = "build/metal/mlfq_demoter/synth/mlfq_demoter.v"
def = "build/metal/mlfq_demoter/final/mlfq_demoter.def"
gds = "build/metal/mlfq_demoter/final/mlfq_demoter.gds"

# the changed partition, whose LEF equals release 2.1's
[[macro]]
name = "mlfq_partition"
lef = "build/mlfq_partition/abstract/mlfq_partition.lef"
gds = "build/metal/mlfq_partition/final/mlfq_partition.gds"
lib = { slow = "build/handoff/mlfq_partition_metal/mlfq_partition_slow.lib", fast = "build/handoff/mlfq_partition_metal/mlfq_partition_fast.lib", typical = "build/handoff/mlfq_partition_metal/mlfq_partition_typical.lib" }
report = "build/signoff/mlfq_partition_metal/report.json"

[frozen]
start = "build/mlfq_demoter/final/mlfq_demoter.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# revision bit 0 moved from its TIELO to its TIEHI: the two tie nets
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
max = 20
