# Flow partition, functional mode

# Core clock
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan held off. The layout flow sets FLOW_SCAN_FREE to leave both ports free, so that
# the scan enable gets a buffer tree and the shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # Scan is off in functional use: the enable is low, and shift paths are timed in the shift mode.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is off in functional use, so the internal reset follows core_rst_n.
    set_case_analysis 0 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register file macros have only a typical view, so their delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set inputs [get_ports {desc_* thr_* epoch_* cfg_* final_hold core_rst_n scan_in*}]
set outputs [get_ports {result_* final_valid final_class* final_size* stat_* scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 4 $inputs
set_load 10 $outputs

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Descriptors from the block's north pins
set_input_delay {*}$outside -max 420 [get_ports desc_*]
set_input_delay {*}$outside -min 0 [get_ports desc_*]

# Results to the block's south pins
set_output_delay {*}$outside -max 525 [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]

# Registered interface to the top, 38% of the period on each side
set from_top [get_ports {thr_* epoch_* cfg_* final_hold core_rst_n}]
set to_top [get_ports {final_valid final_class* final_size* stat_*}]
set_input_delay {*}$outside -max 362 $from_top
set_input_delay {*}$outside -min 0 $from_top
set_output_delay {*}$outside -max 362 $to_top
set_output_delay {*}$outside -min 0 $to_top

# Scan ports, at the interface budget
set_input_delay {*}$outside -max 362 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 362 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
