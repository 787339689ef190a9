# Demoter block sign-off
include = ["signoff/mlfq_demoter.limits.toml", "signoff/mlfq_demoter_common.toml"]
design = "designs/mlfq_demoter.json"
patience = 3

# a copy of a level's files may be judged with -D synth=... -D layout=...
[vars]
synth = "build/mlfq_demoter/synth/mlfq_demoter.v"
layout = "build/mlfq_demoter/final"

[files]
synth = "$synth"
def = "$layout/mlfq_demoter.def"
gds = "$layout/mlfq_demoter.gds"

# the hardened partition, placed four times
[[macro]]
name = "mlfq_partition"
lef = "build/mlfq_partition/abstract/mlfq_partition.lef"
gds = "build/mlfq_partition/final/mlfq_partition.gds"
lib = { slow = "build/handoff/mlfq_partition/mlfq_partition_slow.lib", fast = "build/handoff/mlfq_partition/mlfq_partition_fast.lib", typical = "build/handoff/mlfq_partition/mlfq_partition_typical.lib" }
