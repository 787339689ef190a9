// Output registers toward each partition

module mlfq_broadcast
  import mlfq_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // sources in the top
  input  logic                                   broadcast_valid,
  input  logic [4:0]                             broadcast_index,
  input  logic [31:0]                            broadcast_value,
  input  logic                                   boundary,
  input  logic [EPOCH_BITS-1:0]                  next_epoch_id,
  input  logic                                   sweep_enable,
  input  logic [4:0]                             idle_epochs,
  input  logic [PARTITIONS-1:0]                  inject,

  // one copy per partition, so that each can be placed by its pins
  output logic [PARTITIONS-1:0]                  thr_valid,
  output logic [PARTITIONS-1:0][4:0]             thr_index,
  output logic [PARTITIONS-1:0][31:0]            thr_value,
  output logic [PARTITIONS-1:0]                  epoch_swap,
  output logic [PARTITIONS-1:0][EPOCH_BITS-1:0]  epoch_id,
  output logic [PARTITIONS-1:0]                  cfg_sweep_enable,
  output logic [PARTITIONS-1:0][4:0]             cfg_idle_epochs,
  output logic [PARTITIONS-1:0]                  cfg_inject_parity
);

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        thr_valid[partition] <= 1'b0;
        epoch_swap[partition] <= 1'b0;
        epoch_id[partition] <= '0;
        cfg_sweep_enable[partition] <= 1'b1;
        cfg_idle_epochs[partition] <= 5'(IDLE_EPOCHS_RESET);
        cfg_inject_parity[partition] <= 1'b0;
      end else begin
        thr_valid[partition] <= broadcast_valid;
        epoch_swap[partition] <= boundary;
        epoch_id[partition] <= next_epoch_id;
        cfg_sweep_enable[partition] <= sweep_enable;
        cfg_idle_epochs[partition] <= idle_epochs;
        cfg_inject_parity[partition] <= inject[partition];
      end
    end

    logic        threshold_clock;
    logic [4:0]  stored_index;
    logic [31:0] stored_value;

    clock_gate u_clock_gate (
      .clock(clock),
      .enable(broadcast_valid),
      .reset_n(1'b1),
      .scan_en(scan_en),
      .gated_clock(threshold_clock)
    );

    always_ff @(posedge threshold_clock) begin
      stored_index <= broadcast_index;
      stored_value <= broadcast_value;
    end

    assign thr_index[partition] = stored_index;
    assign thr_value[partition] = stored_value;
  end

endmodule
