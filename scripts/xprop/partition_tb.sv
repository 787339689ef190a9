// Partition reset from X

`timescale 1ns/1ps

module xprop_partition_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic result_valid;
  logic [23:0] result_data;
  logic final_valid;
  logic [1:0] final_class;
  logic [31:0] final_size;
  logic stat_ready;
  logic stat_parity_error;
  logic stat_sweep_pass;
  logic [7:0] scan_out;

  mlfq_partition dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .desc_valid(1'b0),
    .desc_data(144'd0),
    .result_valid(result_valid),
    .result_data(result_data),
    .thr_valid(1'b0),
    .thr_index(5'd0),
    .thr_value(32'd0),
    .epoch_swap(1'b0),
    .epoch_id(6'd0),
    .cfg_idle_epochs(5'd1),
    .cfg_sweep_enable(1'b1),
    .cfg_inject_parity(1'b0),
    .final_hold(1'b0),
    .final_valid(final_valid),
    .final_class(final_class),
    .final_size(final_size),
    .stat_ready(stat_ready),
    .stat_parity_error(stat_parity_error),
    .stat_sweep_pass(stat_sweep_pass),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  int cycle = 0;
  int misses = 0;
  int checked = 0;

  // check the control outputs at every edge once the reset has acted
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= 4) begin
      checked <= checked + 1;
      if ($isunknown({result_valid, final_valid, stat_ready, stat_parity_error, stat_sweep_pass})) begin
        if (misses < 10)
          $display("xprop: cycle %0d: result_valid %b final_valid %b stat_ready %b stat_parity_error %b stat_sweep_pass %b",
                   cycle, result_valid, final_valid, stat_ready, stat_parity_error, stat_sweep_pass);
        misses <= misses + 1;
      end
    end
  end

  initial begin
    $display("xprop: partition reset for %0d cycles from X", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xprop: reset released, running %0d cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(negedge core_clk);
    $display("xprop: stat_ready %b after %0d cycles", stat_ready, RUN_CYCLES);
    if (stat_ready !== 1'b1) begin
      $display("xprop: stat_ready did not rise");
      misses = misses + 1;
    end
    if (misses == 0)
      $display("XPROP PASS %0d edges checked", checked);
    else
      $display("XPROP FAIL %0d unknown control outputs in %0d edges", misses, checked);
    $finish;
  end

endmodule
