// Epoch timer, histogram bank and epoch number

module mlfq_epoch_timer
  import mlfq_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  ready,
  input  logic [31:0]           epoch_limit,
  input  logic [PARTITIONS-1:0] sweep_pass,
  output logic                  boundary,
  output logic                  active_bank,
  output logic [EPOCH_BITS-1:0] epoch_id,
  output logic [EPOCH_BITS-1:0] next_epoch_id,
  output logic [31:0]           epoch_count
);

  logic [31:0]           timer;
  logic                  at_limit;
  logic [PARTITIONS-1:0] pass_done;
  logic [PARTITIONS-1:0] pass_seen;
  logic                  advance;

  // A boundary at B needs the timer at max(length, 1024) - 1 before B, so at the limit (two less) one edge earlier.
  assign boundary = at_limit && ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      timer <= '0;
      at_limit <= 1'b0;
    end else if (boundary) begin
      timer <= '0;
      at_limit <= 1'b0;
    end else begin
      timer <= timer + 32'd1;
      at_limit <= timer >= epoch_limit;
    end
  end

  // A pass captured before the boundary counts for it, one captured at the boundary for the next.
  assign pass_seen = pass_done | sweep_pass;
  assign advance = boundary && (pass_seen == '1);
  assign next_epoch_id = epoch_id + EPOCH_BITS'(advance);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_done <= '0;
      epoch_id <= '0;
      active_bank <= 1'b0;
    end else begin
      pass_done <= advance ? '0 : pass_seen;
      epoch_id <= next_epoch_id;
      active_bank <= active_bank ^ boundary;
    end
  end

  mlfq_event_counter u_epoch_counter (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .increment(boundary),
    .clear(1'b0),
    .count(epoch_count)
  );

endmodule
