// Block reset from X

`timescale 1ns/1ps

module xprop_demoter_tb;

  localparam real CORE_PERIOD_NS = 0.952;
  localparam real MGMT_PERIOD_NS = 8.0;
  localparam real RESET_NS = 40.0;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [3:0] result_valid;
  logic [23:0] result_data [4];
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

  mlfq_demoter dut (
    .core_clk(core_clk),
    .mgmt_clk(mgmt_clk),
    .core_rst_n(core_rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .desc0_valid(1'b0),
    .desc0_data(144'd0),
    .desc1_valid(1'b0),
    .desc1_data(144'd0),
    .desc2_valid(1'b0),
    .desc2_data(144'd0),
    .desc3_valid(1'b0),
    .desc3_data(144'd0),
    .result0_valid(result_valid[0]),
    .result0_data(result_data[0]),
    .result1_valid(result_valid[1]),
    .result1_data(result_data[1]),
    .result2_valid(result_valid[2]),
    .result2_data(result_data[2]),
    .result3_valid(result_valid[3]),
    .result3_data(result_data[3]),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  // Start the management clock off the core edges, as the testbench does
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #3.001;
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD_NS / 2);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD_NS / 2);
    end
  end

  bit judging = 1'b0;
  int checked = 0;
  int misses = 0;

  // check the control outputs at every core edge once both resets have acted
  always @(posedge core_clk) begin
    if (judging) begin
      checked <= checked + 1;
      if ($isunknown({result_valid, reg_ack})) begin
        if (misses < 10)
          $display("xprop: %0.3f ns: result_valid %b reg_ack %b", $realtime, result_valid, reg_ack);
        misses <= misses + 1;
      end
    end
  end

  initial begin
    $display("xprop: both resets for %0.1f ns from X", RESET_NS);
    #(RESET_NS / 2);
    judging = 1'b1;
    #(RESET_NS / 2);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    $display("xprop: resets released, running %0d core cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(negedge core_clk);
    if (misses == 0)
      $display("XPROP PASS %0d edges checked", checked);
    else
      $display("XPROP FAIL %0d unknown control outputs in %0d edges", misses, checked);
    $finish;
  end

endmodule
