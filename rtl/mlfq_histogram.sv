// Histogram SRAMs, their port registers and the clear after reset

module mlfq_histogram
  import mlfq_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  output logic                         ready,

  // binner
  input  logic                         read_valid,
  input  logic [1:0]                   read_class,
  input  logic                         read_bank,
  input  logic [7:0]                   read_bin,
  input  logic                         write_valid,
  input  logic [1:0]                   write_class,
  input  logic                         write_bank,

  // scan of the finished bank
  input  logic                         scan_read,
  input  logic                         scan_write,
  input  logic [CLASSES-1:0]           scan_bank,
  input  logic [7:0]                   scan_address,
  output logic [CLASSES-1:0][31:0]     scan_data
);

  localparam int INIT_BITS = $clog2(TOP_INIT_WORDS) + 1;

  logic [INIT_BITS-1:0] init_count;
  logic                 clearing;

  // Write zero to every word of every SRAM after reset, then wait one more edge for the last write to land.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      init_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      init_count <= init_count + 1'b1;
      ready <= init_count == INIT_BITS'(TOP_INIT_WORDS + 1);
    end
  end

  assign clearing = !ready && (init_count < INIT_BITS'(TOP_INIT_WORDS));

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    logic [1:0][31:0] read_data;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic        binner_read;
      logic        binner_write;
      logic        scan_here;
      logic        chip_enable;
      logic        write_enable;
      logic        increment;
      logic [7:0]  address;
      logic [31:0] write_data;

      assign binner_read = read_valid && (read_class == 2'(class_index)) && (read_bank == 1'(bank));
      assign binner_write = write_valid && (write_class == 2'(class_index)) && (write_bank == 1'(bank));
      assign scan_here = scan_bank[class_index] == 1'(bank);

      // port registers beside the macro
      always_ff @(posedge clock) begin
        if (!reset_n) begin
          chip_enable <= 1'b0;
          write_enable <= 1'b0;
          increment <= 1'b0;
        end else begin
          chip_enable <= clearing || binner_read || binner_write || (scan_here && (scan_read || scan_write));
          write_enable <= clearing || binner_write || (scan_here && scan_write);
          increment <= binner_write;
        end
      end

      always_ff @(posedge clock) begin
        if (clearing) begin
          address <= init_count[7:0];
        end else if (binner_read) begin
          address <= read_bin;
        end else if (scan_here && scan_read) begin
          address <= scan_address;
        end
      end

      // Count up straight from the read data. The binner owns this SRAM for both edges, so no bypass is needed.
      assign write_data = increment ? read_data[bank] + 32'(read_data[bank] != '1) : '0;

      sram_1p_256x32 u_sram (
        .clock(clock),
        .chip_enable(chip_enable),
        .write_enable(write_enable),
        .address(address),
        .write_data(write_data),
        .read_data(read_data[bank])
      );
    end

    assign scan_data[class_index] = read_data[scan_bank[class_index]];
  end

endmodule
