// Reset release synchronizer

module reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release after two edges
  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hold the reset released in scan mode, so that shift reaches every flop.
  assign sync_reset_n = second_stage | scan_mode;

endmodule
