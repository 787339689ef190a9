// Demoter block top level

module mlfq_demoter
  import mlfq_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    mgmt_clk,
  input  logic                    core_rst_n,
  input  logic                    mgmt_rst_n,

  // descriptors from the parser
  input  logic                    desc0_valid,
  input  logic [DESC_BITS-1:0]     desc0_data,
  input  logic                    desc1_valid,
  input  logic [DESC_BITS-1:0]     desc1_data,
  input  logic                    desc2_valid,
  input  logic [DESC_BITS-1:0]     desc2_data,
  input  logic                    desc3_valid,
  input  logic [DESC_BITS-1:0]     desc3_data,

  // results to the traffic manager
  output logic                    result0_valid,
  output logic [RESULT_BITS-1:0]   result0_data,
  output logic                    result1_valid,
  output logic [RESULT_BITS-1:0]   result1_data,
  output logic                    result2_valid,
  output logic [RESULT_BITS-1:0]   result2_data,
  output logic                    result3_valid,
  output logic [RESULT_BITS-1:0]   result3_data,

  // register port
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // test
  input  logic                    scan_en,
  input  logic                    scan_mode,
  // The top's own chains are stitched after synthesis, so scan_in[39:32] has no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int PART_CHAINS = PARTITIONS * SCAN_CHAINS_PART;

  logic core_reset_n;
  logic mgmt_reset_n;
  logic [PARTITIONS-1:0] part_rst_n;

  // partition interface
  logic [PARTITIONS-1:0]                 thr_valid;
  logic [PARTITIONS-1:0][4:0]            thr_index;
  logic [PARTITIONS-1:0][31:0]           thr_value;
  logic [PARTITIONS-1:0]                 epoch_swap;
  logic [PARTITIONS-1:0][EPOCH_BITS-1:0] epoch_id;
  logic [PARTITIONS-1:0][4:0]            cfg_idle_epochs;
  logic [PARTITIONS-1:0]                 cfg_sweep_enable;
  logic [PARTITIONS-1:0]                 cfg_inject_parity;
  logic [PARTITIONS-1:0]                 final_hold;
  logic [PARTITIONS-1:0]                 final_valid;
  logic [PARTITIONS-1:0][1:0]            final_class;
  logic [PARTITIONS-1:0][31:0]           final_size;
  logic [PARTITIONS-1:0]                 stat_ready;
  logic [PARTITIONS-1:0]                 stat_parity_error;
  logic [PARTITIONS-1:0]                 stat_sweep_pass;

  // intake to binner
  logic [PARTITIONS-1:0]                 partition_ready;
  logic [PARTITIONS-1:0]                 sweep_pass;
  logic [PARTITIONS-1:0][31:0]           drop_count;
  logic [PARTITIONS-1:0][31:0]           parity_count;
  logic [PARTITIONS-1:0]                 occupied;
  logic [PARTITIONS-1:0][1:0]            head_class;
  logic [PARTITIONS-1:0][7:0]            head_bin;
  logic [PARTITIONS-1:0]                 pop;

  // binner, histogram and scan
  logic                                  top_ready;
  logic                                  read_valid;
  logic [1:0]                            read_class;
  logic                                  read_bank;
  logic [7:0]                            read_bin;
  logic                                  write_valid;
  logic [1:0]                            write_class;
  logic                                  write_bank;
  logic [CLASSES-1:0][1:0][31:0]         binned;
  logic                                  scan_read;
  logic                                  scan_write;
  logic [7:0]                            scan_address;
  logic [CLASSES-1:0][31:0]              scan_data;
  logic [CLASSES-1:0]                    scan_bank;
  logic                                  clear_valid;
  logic                                  scan_busy;
  logic                                  broadcast_valid;
  logic [4:0]                            broadcast_index;
  logic [31:0]                           broadcast_value;
  logic [THRESHOLD_SLOTS-1:0][31:0]      threshold;
  logic                                  threshold_hold;
  logic                                  set_pending;

  // epochs
  logic                                  boundary;
  logic                                  active_bank;
  logic [EPOCH_BITS-1:0]                 current_epoch_id;
  logic [EPOCH_BITS-1:0]                 next_epoch_id;
  logic [31:0]                           epoch_count;

  // registers
  logic                                  request_level;
  logic                                  request_write;
  logic [15:0]                           request_address;
  logic [31:0]                           request_wdata;
  logic                                  ack_level;
  logic [31:0]                           core_read_data;
  logic                                  sweep_enable;
  logic [4:0]                            idle_epochs;
  logic [PARTITIONS-1:0]                 inject;
  logic                                  length_write;
  logic [THRESHOLD_SLOTS-1:0][15:0]      quantile;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clock(core_clk),
    .async_reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(core_reset_n)
  );

  reset_sync u_mgmt_reset_sync (
    .clock(mgmt_clk),
    .async_reset_n(mgmt_rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(mgmt_reset_n)
  );

  // One reset register per partition, so that the partitions leave reset one edge after the top.
  always_ff @(posedge core_clk) begin
    part_rst_n <= {PARTITIONS{core_reset_n}};
  end

  // partitions
  mlfq_partition u_partition0 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[0]),
    .desc_valid(desc0_valid),
    .desc_data(desc0_data),
    .result_valid(result0_valid),
    .result_data(result0_data),
    .thr_valid(thr_valid[0]),
    .thr_index(thr_index[0]),
    .thr_value(thr_value[0]),
    .epoch_swap(epoch_swap[0]),
    .epoch_id(epoch_id[0]),
    .cfg_idle_epochs(cfg_idle_epochs[0]),
    .cfg_sweep_enable(cfg_sweep_enable[0]),
    .cfg_inject_parity(cfg_inject_parity[0]),
    .final_hold(final_hold[0]),
    .final_valid(final_valid[0]),
    .final_class(final_class[0]),
    .final_size(final_size[0]),
    .stat_ready(stat_ready[0]),
    .stat_parity_error(stat_parity_error[0]),
    .stat_sweep_pass(stat_sweep_pass[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  mlfq_partition u_partition1 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[1]),
    .desc_valid(desc1_valid),
    .desc_data(desc1_data),
    .result_valid(result1_valid),
    .result_data(result1_data),
    .thr_valid(thr_valid[1]),
    .thr_index(thr_index[1]),
    .thr_value(thr_value[1]),
    .epoch_swap(epoch_swap[1]),
    .epoch_id(epoch_id[1]),
    .cfg_idle_epochs(cfg_idle_epochs[1]),
    .cfg_sweep_enable(cfg_sweep_enable[1]),
    .cfg_inject_parity(cfg_inject_parity[1]),
    .final_hold(final_hold[1]),
    .final_valid(final_valid[1]),
    .final_class(final_class[1]),
    .final_size(final_size[1]),
    .stat_ready(stat_ready[1]),
    .stat_parity_error(stat_parity_error[1]),
    .stat_sweep_pass(stat_sweep_pass[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  mlfq_partition u_partition2 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[2]),
    .desc_valid(desc2_valid),
    .desc_data(desc2_data),
    .result_valid(result2_valid),
    .result_data(result2_data),
    .thr_valid(thr_valid[2]),
    .thr_index(thr_index[2]),
    .thr_value(thr_value[2]),
    .epoch_swap(epoch_swap[2]),
    .epoch_id(epoch_id[2]),
    .cfg_idle_epochs(cfg_idle_epochs[2]),
    .cfg_sweep_enable(cfg_sweep_enable[2]),
    .cfg_inject_parity(cfg_inject_parity[2]),
    .final_hold(final_hold[2]),
    .final_valid(final_valid[2]),
    .final_class(final_class[2]),
    .final_size(final_size[2]),
    .stat_ready(stat_ready[2]),
    .stat_parity_error(stat_parity_error[2]),
    .stat_sweep_pass(stat_sweep_pass[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  mlfq_partition u_partition3 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[3]),
    .desc_valid(desc3_valid),
    .desc_data(desc3_data),
    .result_valid(result3_valid),
    .result_data(result3_data),
    .thr_valid(thr_valid[3]),
    .thr_index(thr_index[3]),
    .thr_value(thr_value[3]),
    .epoch_swap(epoch_swap[3]),
    .epoch_id(epoch_id[3]),
    .cfg_idle_epochs(cfg_idle_epochs[3]),
    .cfg_sweep_enable(cfg_sweep_enable[3]),
    .cfg_inject_parity(cfg_inject_parity[3]),
    .final_hold(final_hold[3]),
    .final_valid(final_valid[3]),
    .final_class(final_class[3]),
    .final_size(final_size[3]),
    .stat_ready(stat_ready[3]),
    .stat_parity_error(stat_parity_error[3]),
    .stat_sweep_pass(stat_sweep_pass[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  assign scan_out[SCAN_CHAINS-1:PART_CHAINS] = '0;

  // final-size intake
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
    mlfq_final_intake u_intake (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .initializing(!top_ready),
      .final_valid(final_valid[partition]),
      .final_class(final_class[partition]),
      .final_size(final_size[partition]),
      .stat_ready(stat_ready[partition]),
      .stat_parity_error(stat_parity_error[partition]),
      .stat_sweep_pass(stat_sweep_pass[partition]),
      .final_hold(final_hold[partition]),
      .pop(pop[partition]),
      .occupied(occupied[partition]),
      .head_class(head_class[partition]),
      .head_bin(head_bin[partition]),
      .partition_ready(partition_ready[partition]),
      .sweep_pass(sweep_pass[partition]),
      .drop_count(drop_count[partition]),
      .parity_count(parity_count[partition])
    );
  end

  mlfq_binner u_binner (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .ready(top_ready),
    .active_bank(active_bank),
    .occupied(occupied),
    .head_class(head_class),
    .head_bin(head_bin),
    .pop(pop),
    .read_valid(read_valid),
    .read_class(read_class),
    .read_bank(read_bank),
    .read_bin(read_bin),
    .write_valid(write_valid),
    .write_class(write_class),
    .write_bank(write_bank),
    .clear_valid(clear_valid),
    .clear_bank(scan_bank[0]),
    .binned(binned)
  );

  mlfq_histogram u_histogram (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .ready(top_ready),
    .read_valid(read_valid),
    .read_class(read_class),
    .read_bank(read_bank),
    .read_bin(read_bin),
    .write_valid(write_valid),
    .write_class(write_class),
    .write_bank(write_bank),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_bank(scan_bank),
    .scan_address(scan_address),
    .scan_data(scan_data)
  );

  // epochs and thresholds
  mlfq_epoch_timer u_epoch_timer (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .ready(top_ready),
    .length_write(length_write),
    .new_length(request_wdata),
    .sweep_pass(sweep_pass),
    .boundary(boundary),
    .active_bank(active_bank),
    .epoch_id(current_epoch_id),
    .next_epoch_id(next_epoch_id),
    .epoch_count(epoch_count)
  );

  mlfq_epoch_scan u_epoch_scan (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .boundary(boundary),
    .active_bank(active_bank),
    .quantile(quantile),
    .binned(binned),
    .scan_bank(scan_bank),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .scan_data(scan_data),
    .clear_valid(clear_valid),
    .busy(scan_busy),
    .threshold_hold(threshold_hold),
    .set_pending(set_pending),
    .broadcast_valid(broadcast_valid),
    .broadcast_index(broadcast_index),
    .broadcast_value(broadcast_value),
    .threshold(threshold)
  );

  mlfq_broadcast u_broadcast (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .broadcast_valid(broadcast_valid),
    .broadcast_index(broadcast_index),
    .broadcast_value(broadcast_value),
    .boundary(boundary),
    .next_epoch_id(next_epoch_id),
    .sweep_enable(sweep_enable),
    .idle_epochs(idle_epochs),
    .inject(inject),
    .thr_valid(thr_valid),
    .thr_index(thr_index),
    .thr_value(thr_value),
    .epoch_swap(epoch_swap),
    .epoch_id(epoch_id),
    .cfg_sweep_enable(cfg_sweep_enable),
    .cfg_idle_epochs(cfg_idle_epochs),
    .cfg_inject_parity(cfg_inject_parity)
  );

  // register port
  mlfq_reg_frontend u_reg_frontend (
    .clock(mgmt_clk),
    .reset_n(mgmt_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_ack_level(ack_level),
    .core_read_data(core_read_data)
  );

  mlfq_regfile u_regfile (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .ack_level(ack_level),
    .read_data(core_read_data),
    .top_ready(top_ready),
    .partition_ready(partition_ready),
    .epoch_id(current_epoch_id),
    .scan_busy(scan_busy),
    .active_bank(active_bank),
    .set_pending(set_pending),
    .epoch_count(epoch_count),
    .drop_count(drop_count),
    .parity_count(parity_count),
    .binned(binned),
    .threshold(threshold),
    .sweep_enable(sweep_enable),
    .idle_epochs(idle_epochs),
    .threshold_hold(threshold_hold),
    .inject(inject),
    .length_write(length_write),
    .quantile(quantile)
  );

endmodule
