// Clock gate

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset_n,
  input  logic scan_en,
  output logic gated_clock
);

  logic open_gate;

  // Open during reset so that synchronous resets reach the gated flops
  assign open_gate = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule
