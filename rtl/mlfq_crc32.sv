// Flow tuple CRC-32

module mlfq_crc32 (
  input  logic [103:0] tuple,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int BYTES = 13;

  logic [31:0] state;

  // Fold the bytes in, the byte in [103:96] first and each byte from its least significant bit
  always_comb begin
    state = '1;
    for (int b = BYTES - 1; b >= 0; b--) begin
      state = state ^ {24'd0, tuple[8*b +: 8]};
      for (int i = 0; i < 8; i++) begin
        state = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
      end
    end
  end

  assign crc = ~state;

endmodule
