// Final-size intake of one partition

module mlfq_final_intake
  import mlfq_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        initializing,

  // partition outputs
  input  logic        final_valid,
  input  logic [1:0]  final_class,
  input  logic [31:0] final_size,
  input  logic        stat_ready,
  input  logic        stat_parity_error,
  input  logic        stat_sweep_pass,

  // hold back the partition's sweep
  output logic        final_hold,

  // queue head toward the binner
  input  logic        pop,
  output logic        occupied,
  output logic [1:0]  head_class,
  output logic [7:0]  head_bin,

  // captured status and counters
  output logic        partition_ready,
  output logic        sweep_pass,
  output logic [31:0] drop_count,
  output logic [31:0] parity_count
);

  localparam int POINTER_BITS = $clog2(FINAL_FIFO_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic                    capture_valid;
  logic [1:0]              capture_class;
  logic [31:0]             capture_size;
  logic                    capture_parity_error;
  logic [7:0]              capture_bin;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fill_count;
  logic                    full;
  logic                    push;
  logic                    drop;
  logic [9:0]              entry_word [FINAL_FIFO_DEPTH];

  // capture the partition's outputs
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_parity_error <= 1'b0;
      partition_ready <= 1'b0;
      sweep_pass <= 1'b0;
    end else begin
      capture_valid <= final_valid;
      capture_parity_error <= stat_parity_error;
      partition_ready <= stat_ready;
      sweep_pass <= stat_sweep_pass;
    end
  end

  always_ff @(posedge clock) begin
    capture_class <= final_class;
    capture_size <= final_size;
  end

  // Store the bin rather than the size, because the binner needs nothing else.
  mlfq_size_bin u_size_bin (
    .size(capture_size),
    .bin(capture_bin)
  );

  // push, or drop at a full queue
  assign full = fill_count == COUNT_BITS'(FINAL_FIFO_DEPTH);
  assign push = capture_valid && !full;
  assign drop = capture_valid && full;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill_count <= fill_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // queue storage, one clock gate per entry
  for (genvar entry = 0; entry < FINAL_FIFO_DEPTH; entry++) begin : g_entry
    logic       entry_clock;
    logic [9:0] stored;

    clock_gate u_clock_gate (
      .clock(clock),
      .enable(push && (write_pointer == POINTER_BITS'(entry))),
      .reset_n(1'b1),
      .scan_en(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {capture_class, capture_bin};
    end

    assign entry_word[entry] = stored;
  end

  assign occupied = fill_count != '0;
  assign {head_class, head_bin} = entry_word[read_pointer];

  // Hold from half full. Sizes already past the partition's check still fit in the other half.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      final_hold <= 1'b1;
    end else begin
      final_hold <= (fill_count >= COUNT_BITS'(FINAL_HOLD_LEVEL)) || initializing;
    end
  end

  // drop and parity-error counts
  mlfq_event_counter u_drop_counter (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .increment(drop),
    .clear(1'b0),
    .count(drop_count)
  );

  mlfq_event_counter u_parity_counter (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .increment(capture_parity_error),
    .clear(1'b0),
    .count(parity_count)
  );

endmodule
