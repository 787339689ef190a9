rtl/mlfq_pkg.sv
rtl/clock_gate.sv
rtl/sram_1r1w_64x64.sv
rtl/mlfq_crc32.sv
rtl/mlfq_intake.sv
rtl/mlfq_flow_table.sv
rtl/mlfq_victim_rank.sv
rtl/mlfq_overlay.sv
rtl/mlfq_update.sv
rtl/mlfq_partition_control.sv
rtl/mlfq_thresholds.sv
rtl/mlfq_result_pipe.sv
rtl/mlfq_partition.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_1p_256x32.sv
rtl/mlfq_event_counter.sv
rtl/mlfq_size_bin.sv
rtl/mlfq_final_intake.sv
rtl/mlfq_binner.sv
rtl/mlfq_histogram.sv
rtl/mlfq_epoch_timer.sv
rtl/mlfq_epoch_scan.sv
rtl/mlfq_broadcast.sv
rtl/mlfq_regfile.sv
rtl/mlfq_reg_frontend.sv
rtl/mlfq_demoter.sv
tb/mlfq_tb.sv
