workload
capacity
flows
aging
stamps
drain
parity
heavymiss
regport
reset_core
reset_both
control_class
