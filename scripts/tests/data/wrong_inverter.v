// Buffer models with an inverter that does not invert

module INVx1_ASAP7_75t_R (A, Y);
  input A;
  output Y;
  assign Y = A;
endmodule

module BUFx2_ASAP7_75t_R (A, Y);
  input A;
  output Y;
  assign Y = A;
endmodule

module HB1xp67_ASAP7_75t_R (A, Y);
  input A;
  output Y;
  assign Y = A;
endmodule
