// Top with its own scan flop ahead of each chain of a scan_small block

module scan_pair (clock, scan_en, scan_in, scan_out, data_in, data_out);
  input clock;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire top0;
  wire top1;
  wire [1:0] block_out;

  SDFHx1_ASAP7_75t_R \top_first[0]  (.CLK(clock), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(top0));
  SDFHx1_ASAP7_75t_R \top_first[1]  (.CLK(clock), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(top1));
  scan_small u_block (.clock(clock), .scan_en(scan_en), .scan_in({top1, top0}), .scan_out(block_out),
    .data_in(data_in), .data_out(data_out));
  BUFx2_ASAP7_75t_R out_buffer0 (.A(block_out[0]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R out_buffer1 (.A(block_out[1]), .Y(scan_out[1]));
endmodule
