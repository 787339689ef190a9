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

  localparam int STAGES = 4;

  logic [THRESHOLDS-1:0][31:0] class_thresholds;
  logic [THRESHOLDS-1:0]       reached;

  logic                        p8_valid;
  logic [15:0]                 p8_handle;
  logic [1:0]                  p8_class;
  logic                        p8_new_flow;
  logic                        p8_finished;
  logic                        p8_table_error;
  logic [THRESHOLDS-1:0]       p8_reached;
  logic [2:0]                  queue;

  logic [STAGES-1:0]           stage_valid;
  logic [STAGES-1:0][RESULT_BITS-1:0] stage_data;

  // P8: compare the new count with the class's active thresholds
  assign class_thresholds = active[p7_class];

  always_comb begin
    for (int i = 0; i < THRESHOLDS; i++) begin
      reached[i] = p7_count >= class_thresholds[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      p8_valid <= 1'b0;
    end else begin
      p8_valid <= p7_packet;
    end
  end

  always_ff @(posedge core_clk) begin
    p8_handle <= p7_handle;
    p8_class <= p7_class;
    p8_new_flow <= p7_new_flow;
    p8_finished <= p7_finished;
    p8_table_error <= p7_table_error;
    p8_reached <= reached;
  end

  // P9: the queue is the number of thresholds reached
  always_comb begin
    queue = '0;
    for (int i = 0; i < THRESHOLDS; i++) begin
      queue = queue + 3'(p8_reached[i]);
    end
  end

  // P9 to P12
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], p8_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_data <= {stage_data[STAGES-2:0], {p8_table_error, p8_finished, p8_new_flow, p8_class, queue, p8_handle}};
  end

  assign result_valid = stage_valid[STAGES-1];
  assign result_data = stage_data[STAGES-1];

endmodule
