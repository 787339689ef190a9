// Flow tuple CRC-32

module mlfq_crc32 (
  input  logic [103:0] tuple,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int BYTES = 13;

  // Fold the bytes in, the byte in [103:96] first and each byte from its least significant bit
  function automatic logic [31:0] serial_crc(input logic [103:0] data);
    logic [31:0] state;

    state = '1;
    for (int b = BYTES - 1; b >= 0; b--) begin
      state = state ^ {24'd0, data[8*b +: 8]};
      for (int i = 0; i < 8; i++) begin
        state = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
      end
    end
    return ~state;
  endfunction

  // The CRC of a fixed length is affine in the data: one column per data bit
  function automatic logic [31:0][103:0] crc_matrix();
    logic [31:0][103:0] matrix;
    logic [31:0] column;

    for (int j = 0; j < 104; j++) begin
      column = serial_crc(104'(1) << j) ^ serial_crc('0);
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0] CRC_OF_ZERO = serial_crc('0);
  localparam logic [31:0][103:0] MATRIX = crc_matrix();

  // Build each bit as one balanced XOR tree, because a serial form leaves chains of shared terms
  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign crc[i] = CRC_OF_ZERO[i] ^ (^(tuple & MATRIX[i]));
  end

endmodule
