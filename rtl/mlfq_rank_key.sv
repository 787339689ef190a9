// Victim rank key

module mlfq_rank_key
  import mlfq_pkg::*;
(
  input  logic                    valid,
  input  logic                    finished,
  input  logic                    expired,
  input  logic [EPOCH_BITS-1:0]   age,
  output logic [EPOCH_BITS+2:0]   key
);

  // Lower is better: invalid, finished, expired, then the oldest stamp. A parity error, which
  // ranks first of all, is applied by the user as key 0.
  always_comb begin
    if (!valid) begin
      key = {3'd1, {EPOCH_BITS{1'b0}}};
    end else if (finished) begin
      key = {3'd2, {EPOCH_BITS{1'b0}}};
    end else if (expired) begin
      key = {3'd3, {EPOCH_BITS{1'b0}}};
    end else begin
      key = {3'd4, ~age};
    end
  end

endmodule
