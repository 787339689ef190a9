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
reset_mgmt
reset_both
control_class
