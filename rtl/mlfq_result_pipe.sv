// Demote and result stages

module mlfq_result_pipe
  import mlfq_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        reset_n,

  // packet in P7
  input  logic                                        p7_packet,
  input  logic [15:0]                                 p7_handle,
  input  logic [1:0]                                  p7_class,
  input  logic [31:0]                                 p7_count,
  input  logic                                        p7_new_flow,
  input  logic                                        p7_finished,
  input  logic                                        p7_table_error,
  input  logic [CLASSES-1:0][THRESHOLDS-1:0][31:0]    active,

  output logic                                        result_valid,
  output logic [RESULT_BITS-1:0]                      result_data
);

  localparam int STAGES = 5;

  logic [THRESHOLDS-1:0][31:0] class_thresholds;
  logic [2:0]                  queue;
  logic [STAGES-1:0]           stage_valid;
  logic [STAGES-1:0][RESULT_BITS-1:0] stage_data;

  // P8: count the class's thresholds that the new count has reached
  assign class_thresholds = active[p7_class];

  always_comb begin
    queue = '0;
    for (int i = 0; i < THRESHOLDS; i++) begin
      queue = queue + 3'(p7_count >= class_thresholds[i]);
    end
  end

  // P8 to P12
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], p7_packet};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_data <= {stage_data[STAGES-2:0], {p7_table_error, p7_finished, p7_new_flow, p7_class, queue, p7_handle}};
  end

  assign result_valid = stage_valid[STAGES-1];
  assign result_data = stage_data[STAGES-1];

endmodule
