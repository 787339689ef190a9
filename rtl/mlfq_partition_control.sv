// Partition control

module mlfq_partition_control
  import mlfq_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,

  input  logic                  thr_valid,
  input  logic [4:0]            thr_index,
  input  logic [31:0]           thr_value,
  input  logic                  epoch_swap,
  input  logic [EPOCH_BITS-1:0] epoch_id,
  input  logic [4:0]            cfg_idle_epochs,
  input  logic                  cfg_sweep_enable,
  input  logic                  cfg_inject_parity,
  input  logic                  final_hold,

  output logic                  thr_valid_q,
  output logic [4:0]            thr_index_q,
  output logic [31:0]           thr_value_q,
  output logic                  epoch_swap_q,
  output logic                  sweep_enable,
  output logic                  inject_parity,
  output logic                  hold,
  output logic [4:0]            idle_epochs,
  output logic [EPOCH_BITS-1:0] epoch,
  output logic [EPOCH_BITS-1:0] next_epoch,
  output logic [WAY_BITS-1:0]   rank_start,
  output logic                  init_write,
  output logic [WORD_BITS-1:0]  init_word,
  output logic                  ready
);

  // The rank of an op in P5 uses the start index taken at its P1 edge, five edges earlier, so the
  // counter runs five steps behind the rotation and needs no copy down the pipe.
  localparam int RANK_LAG = 5;
  localparam logic [WAY_BITS-1:0] RANK_START_RESET = WAY_BITS'((WAYS - (RANK_LAG % WAYS)) % WAYS);

  logic [EPOCH_BITS-1:0] epoch_id_q;
  logic [4:0]            idle_epochs_q;
  logic [WORD_BITS:0]    init_count;

  // Input registers. Those that change state are reset, and the rest are not read before
  // stat_ready.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      thr_valid_q <= 1'b0;
      epoch_swap_q <= 1'b0;
      inject_parity <= 1'b0;
    end else begin
      thr_valid_q <= thr_valid;
      epoch_swap_q <= epoch_swap;
      inject_parity <= cfg_inject_parity;
    end
  end

  always_ff @(posedge core_clk) begin
    thr_index_q <= thr_index;
    thr_value_q <= thr_value;
    epoch_id_q <= epoch_id;
    sweep_enable <= cfg_sweep_enable;
    hold <= final_hold;
    idle_epochs_q <= cfg_idle_epochs;
  end

  // Treat an idle setting of 0 as 1
  assign idle_epochs = {idle_epochs_q[4:1], idle_epochs_q[0] | (idle_epochs_q[4:1] == 4'd0)};

  // Current epoch
  assign next_epoch = epoch_swap_q ? epoch_id_q : epoch;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      epoch <= '0;
    end else begin
      epoch <= next_epoch;
    end
  end

  // Rank start rotation
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rank_start <= RANK_START_RESET;
    end else if (rank_start == WAY_BITS'(WAYS - 1)) begin
      rank_start <= '0;
    end else begin
      rank_start <= rank_start + 1'b1;
    end
  end

  // Table init, one word of every macro a cycle
  assign init_write = ~init_count[WORD_BITS];
  assign init_word = init_count[WORD_BITS-1:0];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      init_count <= '0;
      ready <= 1'b0;
    end else begin
      init_count <= init_count + (WORD_BITS+1)'(init_write);
      ready <= ready | init_count[WORD_BITS];
    end
  end

endmodule
