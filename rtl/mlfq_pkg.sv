// Demoter sizes and field positions

package mlfq_pkg;

  // table geometry
  localparam int WAYS = 10;
  localparam int SETS = 128;
  localparam int SET_BITS = 7;
  localparam int BANK_WORDS = 64;
  localparam int WORD_BITS = 6;
  localparam int WAY_BITS = 4;
  localparam int MACROS = 2 * WAYS;

  // block structure
  localparam int PARTITIONS = 4;
  localparam int CLASSES = 4;
  localparam int THRESHOLDS = 7;
  localparam int THRESHOLD_SLOTS = CLASSES * THRESHOLDS;
  localparam int BINS = 256;
  localparam int FINAL_FIFO_DEPTH = 16;
  localparam int FINAL_HOLD_LEVEL = 8;

  // scan chains
  localparam int SCAN_CHAINS_PART = 8;
  localparam int SCAN_CHAINS = 40;

  // descriptor fields
  localparam int DESC_BITS = 144;
  localparam int DESC_HANDLE_LO = 0;
  localparam int DESC_SRC_IP_LO = 16;
  localparam int DESC_DST_IP_LO = 48;
  localparam int DESC_SRC_PORT_LO = 80;
  localparam int DESC_DST_PORT_LO = 96;
  localparam int DESC_PROTOCOL_LO = 112;
  localparam int DESC_LENGTH_LO = 120;
  localparam int DESC_CLASS_LO = 134;
  localparam int DESC_FLAGS_LO = 136;
  localparam int LENGTH_BITS = 14;

  // result fields
  localparam int RESULT_BITS = 24;
  localparam int RESULT_QUEUE_LO = 16;
  localparam int RESULT_CLASS_LO = 19;
  localparam int RESULT_NEW_FLOW = 21;
  localparam int RESULT_FINISHED = 22;
  localparam int RESULT_TABLE_ERROR = 23;

  // entry fields
  localparam int ENTRY_BITS = 64;
  localparam int TAG_BITS = 21;
  localparam int ENTRY_TAG_LO = 32;
  localparam int ENTRY_CLASS_LO = 53;
  localparam int ENTRY_STAMP_LO = 55;
  localparam int ENTRY_FINISHED = 61;
  localparam int ENTRY_PARITY = 62;
  localparam int ENTRY_VALID = 63;
  localparam int EPOCH_BITS = 6;

  // TCP
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam int FLAG_FIN = 0;
  localparam int FLAG_RST = 2;

  // reset timing
  localparam int PART_INIT_WORDS = BANK_WORDS;
  localparam int TOP_INIT_WORDS = BINS;

  // epochs
  localparam int EPOCH_LENGTH_FLOOR = 1024;
  localparam int EPOCH_LENGTH_RESET = 65536;
  localparam int IDLE_EPOCHS_RESET = 4;
  localparam int HOLD_OVERRIDE_SWEEPS = 32;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0008;
  localparam logic [15:0] REG_INJECT = 16'h000C;
  localparam logic [15:0] REG_EPOCH_LENGTH = 16'h0010;
  localparam logic [15:0] REG_EPOCH_COUNT = 16'h0014;
  localparam logic [15:0] REG_REVISION = 16'h0018;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0020;
  localparam logic [15:0] REG_PARITY_COUNT = 16'h0030;
  localparam logic [15:0] REG_BINNED = 16'h0040;
  localparam logic [15:0] REG_QUANTILE = 16'h0100;
  localparam logic [15:0] REG_THRESHOLD = 16'h0200;
  localparam logic [31:0] BLOCK_ID = 32'h4D4C4651;

  // base layer revision; the metal revision comes from ties in the layout
  localparam logic [7:0] BASE_REVISION = 8'd1;

  // reset threshold i is 2^(10+2i)
  function automatic logic [31:0] reset_threshold(input int index);
    return 32'd1 << (10 + 2 * index);
  endfunction

  // reset quantile i is (i+1)/8
  function automatic logic [15:0] reset_quantile(input int index);
    return 16'((index + 1) * 8192);
  endfunction

endpackage
