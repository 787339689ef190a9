// Two short scan chains, the second through an inverter and a hold buffer

module scan_small (clock, scan_en, scan_in, scan_out, data_in, data_out);
  input clock;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire n_inverted;
  wire n_held;

  SDFHx1_ASAP7_75t_L \chain0.first$_DFF_P_ (.CLK(clock), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R \chain0.second  (.CLK(clock), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx2_ASAP7_75t_SL \chain0.third  (.CLK(clock), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R data_buffer (.A(q2), .Y(data_out));
  SDFHx1_ASAP7_75t_R \chain1.first  (.CLK(clock), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  INVx1_ASAP7_75t_R chain_inverter (.A(q3), .Y(n_inverted));
  HB1xp67_ASAP7_75t_R hold_buffer (.A(n_inverted), .Y(n_held));
  SDFHx1_ASAP7_75t_R \chain1.second  (.CLK(clock), .D(q3), .SE(scan_en), .SI(n_held), .QN(q4));
  assign scan_out = {q4, q2};
endmodule
