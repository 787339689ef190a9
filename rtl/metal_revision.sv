// Metal revision ties

module metal_revision (
  output logic [7:0] revision
);

  // Metal revision of this netlist; a metal-only change moves a bit to its other tie
  localparam logic [7:0] METAL = 8'h00;

  logic [7:0] high;
  logic [7:0] low;

  // A TIEHI and a TIELO cell for every bit, both kept, so that either can drive it
  for (genvar index = 0; index < 8; index++) begin : g_bit
    TIEHIx1_ASAP7_75t_R u_high (
      .H(high[index])
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low[index])
    );

    assign revision[index] = METAL[index] ? high[index] : low[index];
  end

endmodule
