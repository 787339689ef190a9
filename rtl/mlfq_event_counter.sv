// Saturating event counter

module mlfq_event_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [31:0] count
);

  logic gated_clock;

  clock_gate u_clock_gate (
    .clock(clock),
    .enable(increment | clear),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .gated_clock(gated_clock)
  );

  // The gate opens only on an event, so the flops need no enable of their own.
  always_ff @(posedge gated_clock) begin
    if (!reset_n || clear) begin
      count <= '0;
    end else begin
      count <= count + 32'(count != '1);
    end
  end

endmodule
