// Threshold scan of the finished histogram bank and its broadcast

module mlfq_epoch_scan
  import mlfq_pkg::*;
(
  input  logic                                      clock,
  input  logic                                      reset_n,
  input  logic                                      scan_en,
  input  logic                                      boundary,
  input  logic                                      active_bank,

  // configured quantiles and the sizes binned per class and bank
  input  logic [THRESHOLD_SLOTS-1:0][15:0]          quantile,
  input  logic [CLASSES-1:0][1:0][31:0]             binned,

  // histogram
  output logic [CLASSES-1:0]                        scan_bank,
  output logic                                      scan_read,
  output logic                                      scan_write,
  output logic [7:0]                                scan_address,
  input  logic [CLASSES-1:0][31:0]                  scan_data,
  output logic                                      clear_valid,

  // thresholds and their broadcast
  output logic                                      busy,
  input  logic                                      threshold_hold,
  output logic                                      set_pending,
  output logic                                      broadcast_valid,
  output logic [4:0]                                broadcast_index,
  output logic [31:0]                               broadcast_value,
  output logic [THRESHOLD_SLOTS-1:0][31:0]          threshold
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] MULTIPLY = 3'd1;
  localparam logic [2:0] PASS = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] BROADCAST = 3'd4;
  localparam int MULTIPLY_STEPS = THRESHOLDS * 16;
  localparam logic [31:0] ROUND_UP = 32'd65535;

  logic [1:0]                               start_delay;
  logic                                     start;
  logic [2:0]                               phase;
  logic [7:0]                               position;
  logic                                     write_half;
  logic [2:0]                               slot;
  logic [2:0]                               next_slot;
  logic                                     last_step;
  logic [CLASSES-1:0][15:0]                 next_quantile;
  logic [CLASSES-1:0][31:0]                 total;
  logic [CLASSES-1:0][31:0]                 product;
  logic [CLASSES-1:0][31:0]                 next_product;
  logic [CLASSES-1:0][15:0]                 multiplier;
  logic [THRESHOLDS-1:0][CLASSES-1:0][31:0] target;
  logic                                     data_valid;
  logic                                     sum_valid;
  logic                                     compare_valid;
  logic [7:0]                               data_bin;
  logic [7:0]                               sum_bin;
  logic [7:0]                               compare_bin;
  logic                                     last_compare;
  logic [CLASSES-1:0][31:0]                 bin_count;
  logic [CLASSES-1:0][39:0]                 running_sum;
  logic [31:0]                              bin_low;
  logic [CLASSES-1:0][THRESHOLDS-1:0]       found;

  // Start two edges after the boundary, once the binner's last write to the old bank has landed.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[0], boundary};
    end
  end

  assign start = start_delay[1];

  // Take the finished bank and its totals at the start. The bank is kept once per class, because each copy
  // selects that class's read data.
  logic total_clock;

  clock_gate u_total_gate (
    .clock(clock),
    .enable(start),
    .reset_n(1'b1),
    .scan_en(scan_en),
    .gated_clock(total_clock)
  );

  always_ff @(posedge total_clock) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      scan_bank[class_index] <= !active_bank;
      total[class_index] <= binned[class_index][!active_bank];
    end
  end

  // Step through target products, bins and the broadcast with one counter.
  assign slot = position[6:4];
  assign last_step = position[3:0] == 4'd15;
  assign next_slot = slot + 3'd1;
  assign last_compare = compare_valid && (compare_bin == 8'(BINS - 1));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= IDLE;
      position <= '0;
      write_half <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MULTIPLY;
            position <= '0;
          end
        end
        MULTIPLY: begin
          if (position == 8'(MULTIPLY_STEPS - 1)) begin
            phase <= PASS;
            position <= '0;
            write_half <= 1'b0;
          end else begin
            position <= position + 8'd1;
          end
        end
        PASS: begin
          write_half <= !write_half;
          if (write_half) begin
            position <= position + 8'd1;
            if (position == 8'(BINS - 1)) begin
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (last_compare) begin
            phase <= BROADCAST;
          end
        end
        default: begin
          if (position == 8'(THRESHOLD_SLOTS - 1)) begin
            phase <= IDLE;
            position <= '0;
          end else begin
            position <= position + 8'd1;
          end
        end
      endcase
    end
  end

  assign busy = phase != IDLE;

  // Target i is ceil(q * total / 65536): shift and add from the low bit of q, starting from 65535 to round up.
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_multiply
    logic [32:0] partial_sum;

    assign partial_sum = {1'b0, product[class_index]} + (multiplier[class_index][0] ? {1'b0, total[class_index]} : 33'd0);
    assign next_product[class_index] = 32'(partial_sum >> 1);
  end

  // quantile of the next slot, held in its target register until its product replaces it
  always_comb begin
    next_quantile = '0;
    for (int slot_index = 1; slot_index < THRESHOLDS; slot_index++) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        next_quantile[class_index] |= (next_slot == 3'(slot_index)) ? target[slot_index][class_index][15:0] : 16'd0;
      end
    end
  end

  logic multiply_clock;

  clock_gate u_multiply_gate (
    .clock(clock),
    .enable(start || (phase == MULTIPLY)),
    .reset_n(1'b1),
    .scan_en(scan_en),
    .gated_clock(multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (start || last_step) begin
        product[class_index] <= ROUND_UP;
      end else begin
        product[class_index] <= next_product[class_index];
      end
      if (start) begin
        multiplier[class_index] <= quantile[class_index * THRESHOLDS];
      end else if (last_step) begin
        multiplier[class_index] <= next_quantile[class_index];
      end else begin
        multiplier[class_index] <= multiplier[class_index] >> 1;
      end
    end
  end

  for (genvar slot_index = 0; slot_index < THRESHOLDS; slot_index++) begin : g_target
    logic                     target_clock;
    logic [CLASSES-1:0][31:0] stored;

    clock_gate u_clock_gate (
      .clock(clock),
      .enable(start || ((phase == MULTIPLY) && last_step && (slot == 3'(slot_index)))),
      .reset_n(1'b1),
      .scan_en(scan_en),
      .gated_clock(target_clock)
    );

    always_ff @(posedge target_clock) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (start) begin
          stored[class_index] <= {16'd0, quantile[class_index * THRESHOLDS + slot_index]};
        end else begin
          stored[class_index] <= next_product[class_index];
        end
      end
    end

    assign target[slot_index] = stored;
  end

  // pass over the bins: read, then write zero
  assign scan_read = (phase == PASS) && !write_half;
  assign scan_write = (phase == PASS) && write_half;
  assign scan_address = position;

  // Read data is valid in the cycle after the write half. Register it before the add, because it
  // arrives late from the macro, then compare the sum one cycle later.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      sum_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      data_valid <= scan_write;
      sum_valid <= data_valid;
      compare_valid <= sum_valid;
    end
  end

  always_ff @(posedge clock) begin
    data_bin <= position;
    sum_bin <= data_bin;
    compare_bin <= sum_bin;
  end

  logic data_clock;

  clock_gate u_data_gate (
    .clock(clock),
    .enable(data_valid),
    .reset_n(1'b1),
    .scan_en(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    bin_count <= scan_data;
  end

  logic sum_clock;

  clock_gate u_sum_gate (
    .clock(clock),
    .enable(start || sum_valid),
    .reset_n(1'b1),
    .scan_en(scan_en),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (start) begin
        running_sum[class_index] <= '0;
      end else begin
        running_sum[class_index] <= running_sum[class_index] + 40'(bin_count[class_index]);
      end
    end
  end

  // smallest size of the bin, ceil(((8 + m) << e) / 8)
  always_comb begin
    logic [34:0] scaled;
    scaled = 35'({1'b1, compare_bin[2:0]}) << compare_bin[7:3];
    bin_low = scaled[34:3] + 32'(scaled[2:0] != 3'd0);
  end

  // first bin whose running sum reaches each target
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    for (genvar slot_index = 0; slot_index < THRESHOLDS; slot_index++) begin : g_slot
      logic        reached;
      logic        update;
      logic        threshold_clock;
      logic [31:0] stored;

      assign reached = (running_sum[class_index][39:32] != '0) || (running_sum[class_index][31:0] >= target[slot_index][class_index]);
      assign update = compare_valid && !found[class_index][slot_index] && reached;

      always_ff @(posedge clock) begin
        if (!reset_n || start) begin
          found[class_index][slot_index] <= 1'b0;
        end else if (update) begin
          found[class_index][slot_index] <= 1'b1;
        end
      end

      // A class with no sizes keeps its thresholds.
      clock_gate u_clock_gate (
        .clock(clock),
        .enable(update && (total[class_index] != '0)),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .gated_clock(threshold_clock)
      );

      always_ff @(posedge threshold_clock) begin
        if (!reset_n) begin
          stored <= reset_threshold(slot_index);
        end else begin
          stored <= bin_low;
        end
      end

      assign threshold[class_index * THRESHOLDS + slot_index] = stored;
    end
  end

  // Clear the bank's counts once the last bin is compared, then send the 28 thresholds in index order.
  assign clear_valid = (phase == DRAIN) && last_compare;

  // Sample the hold at the broadcast's first edge and keep the sample for the other 27 edges.
  logic broadcast_phase;
  logic first_broadcast;
  logic held;
  logic held_sample;

  assign broadcast_phase = phase == BROADCAST;
  assign first_broadcast = broadcast_phase && (position[4:0] == 5'd0);
  assign held = first_broadcast ? threshold_hold : held_sample;

  always_ff @(posedge clock) begin
    held_sample <= held;
  end

  assign broadcast_valid = broadcast_phase && !held;

  // A set is pending from its broadcast's first edge until the swap at the next scan's start.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      set_pending <= 1'b0;
    end else if (first_broadcast && !threshold_hold) begin
      set_pending <= 1'b1;
    end else if (start) begin
      set_pending <= 1'b0;
    end
  end
  assign broadcast_index = position[4:0];

  always_comb begin
    broadcast_value = '0;
    for (int index = 0; index < THRESHOLD_SLOTS; index++) begin
      broadcast_value |= (position[4:0] == 5'(index)) ? threshold[index] : 32'd0;
    end
  end

endmodule
