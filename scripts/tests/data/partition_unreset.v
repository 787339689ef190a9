// Partition stand-in whose result valid has no reset

module mlfq_partition (
  input core_clk,
  input core_rst_n,
  input desc_valid,
  input [143:0] desc_data,
  output reg result_valid,
  output [23:0] result_data,
  input thr_valid,
  input [4:0] thr_index,
  input [31:0] thr_value,
  input epoch_swap,
  input [5:0] epoch_id,
  input [4:0] cfg_idle_epochs,
  input cfg_sweep_enable,
  input cfg_inject_parity,
  input final_hold,
  output reg final_valid,
  output [1:0] final_class,
  output [31:0] final_size,
  output reg stat_ready,
  output reg stat_parity_error,
  output reg stat_sweep_pass,
  input scan_en,
  input scan_mode,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  assign result_data = 24'd0;
  assign final_class = 2'd0;
  assign final_size = 32'd0;
  assign scan_out = 8'd0;

  // result valid holds itself, so it stays unknown from X
  always @(posedge core_clk) begin
    result_valid <= result_valid & ~desc_valid;
    final_valid <= core_rst_n & final_valid;
    stat_ready <= core_rst_n;
    stat_parity_error <= 1'b0;
    stat_sweep_pass <= 1'b0;
  end

endmodule
