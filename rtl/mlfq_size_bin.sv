// Log-scaled histogram bin of a final size

module mlfq_size_bin (
  input  logic [31:0] size,
  output logic [7:0]  bin
);

  logic [31:0] leading_one;
  logic [4:0]  exponent;
  logic [2:0]  mantissa;

  // mark the highest set bit
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      leading_one[position] = size[position] && ((size >> (position + 1)) == '0);
    end
  end

  // encode its position
  always_comb begin
    exponent = '0;
    for (int position = 0; position < 32; position++) begin
      exponent = exponent | (leading_one[position] ? 5'(position) : 5'd0);
    end
  end

  // Take the three bits below the leading one. Shifting the size left pads them with zeros below bit 3.
  assign mantissa[2] = |(leading_one & (size << 1));
  assign mantissa[1] = |(leading_one & (size << 2));
  assign mantissa[0] = |(leading_one & (size << 3));

  assign bin = {exponent, mantissa};

endmodule
