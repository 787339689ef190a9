// Epoch timer, histogram bank and epoch number

module mlfq_epoch_timer
  import mlfq_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  ready,
  input  logic                  length_write,
  input  logic [31:0]           new_length,
  input  logic [PARTITIONS-1:0] sweep_pass,
  output logic                  boundary,
  output logic                  active_bank,
  output logic [EPOCH_BITS-1:0] epoch_id,
  output logic [EPOCH_BITS-1:0] next_epoch_id,
  output logic [31:0]           epoch_count
);

  logic [31:0]           timer;
  logic [31:0]           limit;
  logic                  written_reached;
  logic                  at_limit;
  logic [PARTITIONS-1:0] pass_done;
  logic [PARTITIONS-1:0] pass_seen;
  logic                  advance;

  // A boundary at B needs the timer at max(length, 1024) - 1 before B. Compare one edge ahead against two less,
  // so that the boundary is a register and an AND.
  logic limit_clock;

  clock_gate u_limit_gate (
    .clock(clock),
    .enable(length_write),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .gated_clock(limit_clock)
  );

  always_ff @(posedge limit_clock) begin
    if (!reset_n) begin
      limit <= 32'(EPOCH_LENGTH_RESET - 2);
    end else if (new_length < 32'(EPOCH_LENGTH_FLOOR)) begin
      limit <= 32'(EPOCH_LENGTH_FLOOR - 2);
    end else begin
      limit <= new_length - 32'd2;
    end
  end

  // Compare a length written at this edge directly, so that it counts from the next edge on.
  assign written_reached = ({1'b0, timer} + 33'd2 >= {1'b0, new_length}) && (timer >= 32'(EPOCH_LENGTH_FLOOR - 2));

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
      at_limit <= length_write ? written_reached : (timer >= limit);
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
