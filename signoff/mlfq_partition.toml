# Flow partition sign-off
include = ["signoff/mlfq_partition.limits.toml", "signoff/mlfq_partition_common.toml"]
design = "designs/mlfq_partition.json"
patience = 3

[files]
synth = "build/mlfq_partition/synth/mlfq_partition.v"
def = "build/mlfq_partition/final/mlfq_partition.def"
gds = "build/mlfq_partition/final/mlfq_partition.gds"
