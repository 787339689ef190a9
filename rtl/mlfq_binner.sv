// Round-robin binner and per-bank size counts

module mlfq_binner
  import mlfq_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                ready,
  input  logic                                active_bank,

  // queue heads
  input  logic [PARTITIONS-1:0]               occupied,
  input  logic [PARTITIONS-1:0][1:0]          head_class,
  input  logic [PARTITIONS-1:0][7:0]          head_bin,
  output logic [PARTITIONS-1:0]               pop,

  // histogram accesses
  output logic                                read_valid,
  output logic [1:0]                          read_class,
  output logic                                read_bank,
  output logic [7:0]                          read_bin,
  output logic                                write_valid,
  output logic [1:0]                          write_class,
  output logic                                write_bank,

  // sizes binned per class and bank
  input  logic                                clear_valid,
  input  logic                                clear_bank,
  output logic [CLASSES-1:0][1:0][31:0]       binned
);

  localparam int PARTITION_BITS = $clog2(PARTITIONS);

  logic [PARTITION_BITS-1:0] last_served;
  logic [PARTITION_BITS-1:0] chosen;

  // next occupied queue after the last one served
  always_comb begin
    chosen = last_served;
    for (int step = PARTITIONS; step >= 1; step--) begin
      if (occupied[PARTITION_BITS'(32'(last_served) + step)]) begin
        chosen = PARTITION_BITS'(32'(last_served) + step);
      end
    end
  end

  // issue: read the bin now, write it back on the next edge
  assign read_valid = !write_valid && ready && (occupied != '0);
  assign read_class = head_class[chosen];
  assign read_bank = active_bank;
  assign read_bin = head_bin[chosen];

  always_comb begin
    pop = '0;
    pop[chosen] = read_valid;
  end

  // Start from partition 0 after reset.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_served <= PARTITION_BITS'(PARTITIONS - 1);
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
      if (read_valid) begin
        last_served <= chosen;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid) begin
      write_class <= read_class;
      write_bank <= read_bank;
    end
  end

  // count at issue, clear when the scan has read the bank
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      mlfq_event_counter u_counter (
        .clock(clock),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .increment(read_valid && (read_class == 2'(class_index)) && (read_bank == 1'(bank))),
        .clear(clear_valid && (clear_bank == 1'(bank))),
        .count(binned[class_index][bank])
      );
    end
  end

endmodule
