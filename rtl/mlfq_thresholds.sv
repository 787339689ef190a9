// Shadow and active thresholds

module mlfq_thresholds
  import mlfq_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        reset_n,
  input  logic                                        scan_en,
  input  logic                                        thr_valid,
  input  logic [4:0]                                  thr_index,
  input  logic [31:0]                                 thr_value,
  input  logic                                        epoch_swap,
  output logic [CLASSES-1:0][THRESHOLDS-1:0][31:0]    active
);

  logic [CLASSES-1:0][THRESHOLDS-1:0][31:0] shadow;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic active_clock;
    logic [THRESHOLDS-1:0][31:0] active_set;

    // Swap the class's set in at an epoch start
    clock_gate u_active_gate (
      .clock       (core_clk),
      .enable      (epoch_swap),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .gated_clock (active_clock)
    );

    always_ff @(posedge active_clock) begin
      for (int i = 0; i < THRESHOLDS; i++) begin
        if (!reset_n) begin
          active_set[i] <= reset_threshold(i);
        end else begin
          active_set[i] <= shadow[c][i];
        end
      end
    end

    assign active[c] = active_set;

    for (genvar i = 0; i < THRESHOLDS; i++) begin : g_slot
      logic shadow_clock;
      logic load;
      logic [31:0] shadow_value;

      // Load one shadow slot from the broadcast
      assign load = thr_valid & (thr_index == 5'(c * THRESHOLDS + i));

      clock_gate u_shadow_gate (
        .clock       (core_clk),
        .enable      (load),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .gated_clock (shadow_clock)
      );

      always_ff @(posedge shadow_clock) begin
        if (!reset_n) begin
          shadow_value <= reset_threshold(i);
        end else begin
          shadow_value <= thr_value;
        end
      end

      assign shadow[c][i] = shadow_value;
    end
  end

endmodule
