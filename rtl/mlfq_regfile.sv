// Register file on the core clock

module mlfq_regfile
  import mlfq_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // request held by the management clock domain
  input  logic                                 request_level,
  input  logic                                 request_write,
  input  logic [15:0]                          request_address,
  input  logic [31:0]                          request_wdata,
  output logic                                 ack_level,
  output logic [31:0]                          read_data,

  // readable state of the top
  input  logic                                 top_ready,
  input  logic [PARTITIONS-1:0]                partition_ready,
  input  logic [EPOCH_BITS-1:0]                epoch_id,
  input  logic                                 scan_busy,
  input  logic                                 active_bank,
  input  logic                                 set_pending,
  input  logic [31:0]                          epoch_count,
  input  logic [PARTITIONS-1:0][31:0]          drop_count,
  input  logic [PARTITIONS-1:0][31:0]          parity_count,
  input  logic [2*CLASSES-1:0][31:0]           binned,
  input  logic [THRESHOLD_SLOTS-1:0][31:0]     threshold,

  // configuration
  output logic                                 sweep_enable,
  output logic [4:0]                           idle_epochs,
  output logic                                 threshold_hold,
  output logic [PARTITIONS-1:0]                inject,
  output logic                                 length_write,
  output logic [THRESHOLD_SLOTS-1:0][15:0]     quantile
);

  logic        request_seen;
  logic        apply;
  logic        write_access;
  logic [5:0]  word;
  logic [4:0]  slot;
  logic        slot_valid;
  logic        aligned;
  logic [31:0] status;
  logic [31:0] small_value;
  logic [31:0] read_value;
  logic [15:0] quantile_value;
  logic [31:0] threshold_value;
  logic [31:0] epoch_length;
  logic [7:0]  metal_value;

  // Apply at the first edge that sees the request, and hold the ack until the request falls
  sync_2ff u_request_sync (
    .clock(clock),
    .data_in(request_level),
    .data_out(request_seen)
  );

  // Ignore requests for 48 cycles after a core reset. A request cut by the reset may already have
  // raised a short ack that the management side takes its read data on about two of its cycles
  // later, so the held read data must not be loaded again until that capture is over.
  localparam int SETTLE_CYCLES = 48;

  logic [5:0] settle_count;
  logic       settled;

  assign settled = (settle_count == 6'(SETTLE_CYCLES));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign apply = settled && request_seen && !ack_level;
  assign write_access = apply && request_write;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= settled && request_seen;
    end
  end

  // control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_enable <= 1'b1;
      threshold_hold <= 1'b0;
      idle_epochs <= 5'(IDLE_EPOCHS_RESET);
    end else if (write_access && (request_address == REG_CONTROL)) begin
      sweep_enable <= request_wdata[0];
      threshold_hold <= request_wdata[1];
      idle_epochs <= request_wdata[12:8];
    end
  end

  assign inject = (write_access && (request_address == REG_INJECT)) ? request_wdata[PARTITIONS-1:0] : '0;

  // epoch length
  assign length_write = write_access && (request_address == REG_EPOCH_LENGTH);

  logic length_clock;

  clock_gate u_length_gate (
    .clock(clock),
    .enable(length_write),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .gated_clock(length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (!reset_n) begin
      epoch_length <= 32'(EPOCH_LENGTH_RESET);
    end else begin
      epoch_length <= request_wdata;
    end
  end

  // quantiles, one clock gate each
  for (genvar index = 0; index < THRESHOLD_SLOTS; index++) begin : g_quantile
    logic        quantile_clock;
    logic [15:0] stored;

    clock_gate u_clock_gate (
      .clock(clock),
      .enable(write_access && (request_address == REG_QUANTILE + 16'(4 * index))),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .gated_clock(quantile_clock)
    );

    always_ff @(posedge quantile_clock) begin
      if (!reset_n) begin
        stored <= reset_quantile(index % THRESHOLDS);
      end else begin
        stored <= request_wdata[15:0];
      end
    end

    assign quantile[index] = stored;
  end

  // Metal revision, from tie pairs that a metal change can reconnect
  metal_revision u_metal_revision (
    .revision(metal_value)
  );

  // read decode
  assign word = request_address[7:2];
  assign slot = request_address[6:2];
  assign slot_valid = !request_address[7];
  assign aligned = request_address[1:0] == 2'b00;

  assign status = {13'd0, set_pending, active_bank, scan_busy, 2'd0, epoch_id, 2'd0, partition_ready, top_ready, top_ready && (partition_ready == '1)};

  always_comb begin
    small_value = '0;
    if (word[5:2] == REG_DROP_COUNT[7:4]) begin
      small_value = drop_count[word[1:0]];
    end else if (word[5:2] == REG_PARITY_COUNT[7:4]) begin
      small_value = parity_count[word[1:0]];
    end else if (word[5:3] == REG_BINNED[7:5]) begin
      small_value = binned[word[2:0]];
    end else begin
      case (word)
        REG_ID[7:2]: small_value = BLOCK_ID;
        REG_STATUS[7:2]: small_value = status;
        REG_CONTROL[7:2]: small_value = {19'd0, idle_epochs, 6'd0, threshold_hold, sweep_enable};
        REG_EPOCH_LENGTH[7:2]: small_value = epoch_length;
        REG_EPOCH_COUNT[7:2]: small_value = epoch_count;
        REG_REVISION[7:2]: small_value = {16'd0, BASE_REVISION, metal_value};
        default: small_value = '0;
      endcase
    end
  end

  always_comb begin
    quantile_value = '0;
    threshold_value = '0;
    for (int index = 0; index < THRESHOLD_SLOTS; index++) begin
      quantile_value |= (slot == 5'(index)) ? quantile[index] : 16'd0;
      threshold_value |= (slot == 5'(index)) ? threshold[index] : 32'd0;
    end
  end

  always_comb begin
    read_value = '0;
    if (aligned && (request_address[15:8] == REG_ID[15:8])) begin
      read_value = small_value;
    end else if (aligned && slot_valid && (request_address[15:8] == REG_QUANTILE[15:8])) begin
      read_value = {16'd0, quantile_value};
    end else if (aligned && slot_valid && (request_address[15:8] == REG_THRESHOLD[15:8])) begin
      read_value = threshold_value;
    end
  end

  // Hold the read data while the ack is up, so that the other domain can take it whole. It has no reset,
  // so a core reset while the ack crosses back leaves the data that was read.
  logic read_clock;

  clock_gate u_read_gate (
    .clock(clock),
    .enable(apply),
    .reset_n(1'b1),
    .scan_en(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

endmodule
