// Intake, hash and read request

module mlfq_intake
  import mlfq_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   reset_n,

  input  logic                   desc_valid,
  input  logic [DESC_BITS-1:0]   desc_data,

  input  logic                   ready,
  input  logic                   sweep_enable,
  input  logic [SET_BITS-1:0]    sweep_set,

  // ops three and four ahead of P3
  input  logic                   p6_sweep,
  input  logic [SET_BITS-1:0]    p6_set,
  input  logic [TAG_BITS-1:0]    p6_tag,
  input  logic [1:0]             p6_class,
  input  logic [SET_BITS-1:0]    p7_set,
  input  logic [TAG_BITS-1:0]    p7_tag,
  input  logic [1:0]             p7_class,

  output logic [1:0]             read_enable,
  output logic [WORD_BITS-1:0]   read_address,

  output logic [TAG_BITS-1:0]    p4_tag,
  output logic [1:0]             p4_class,

  output logic [4:1]             p4_set_equal,
  output logic [4:1]             p4_key_equal,

  output logic                   p5_packet,
  output logic                   p5_sweep,
  output logic [SET_BITS-1:0]    p5_set,
  output logic [TAG_BITS-1:0]    p5_tag,
  output logic [1:0]             p5_class,
  output logic [LENGTH_BITS-1:0] p5_length,
  output logic                   p5_closing,
  output logic [15:0]            p5_handle
);

  typedef struct packed {
    logic [SET_BITS-1:0]    set;
    logic [TAG_BITS-1:0]    tag;
    logic [1:0]             flow_class;
    logic [LENGTH_BITS-1:0] length;
    logic                   closing;
    logic [15:0]            handle;
  } op_t;

  logic [103:0]           desc_tuple;
  logic                   p1_packet;
  logic                   p1_sweep;
  logic [15:0]            p1_handle;
  logic [103:0]           p1_tuple;
  logic [LENGTH_BITS-1:0] p1_length;
  logic [1:0]             p1_class;
  logic                   p1_fin;
  logic                   p1_rst;

  logic                   accept;
  logic                   sweep_in_flight;
  logic                   issue_sweep;

  logic [31:0]            crc;
  op_t                    p2_next;
  logic [1:0]             read_enable_next;

  logic                   p2_packet;
  logic                   p2_sweep;
  op_t                    p2_op;
  logic                   p3_packet;
  logic                   p3_sweep;
  op_t                    p3_op;
  logic                   p4_packet;
  logic                   p4_sweep;
  op_t                    p4_op;
  op_t                    p5_op;

  logic [4:1]             set_equal;
  logic [4:1]             key_equal;

  // P1: descriptor, else a sweep when none is in flight
  assign accept = desc_valid & ready;
  assign sweep_in_flight = p1_sweep | p2_sweep | p3_sweep | p4_sweep | p5_sweep | p6_sweep;
  assign issue_sweep = ~accept & sweep_enable & ready & ~sweep_in_flight;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      p1_packet <= 1'b0;
      p1_sweep <= 1'b0;
    end else begin
      p1_packet <= accept;
      p1_sweep <= issue_sweep;
    end
  end

  // Order the tuple's bytes as the hash takes them
  assign desc_tuple = {
    desc_data[DESC_SRC_IP_LO +: 32],
    desc_data[DESC_DST_IP_LO +: 32],
    desc_data[DESC_SRC_PORT_LO +: 16],
    desc_data[DESC_DST_PORT_LO +: 16],
    desc_data[DESC_PROTOCOL_LO +: 8]
  };

  always_ff @(posedge core_clk) begin
    p1_handle <= desc_data[DESC_HANDLE_LO +: 16];
    p1_tuple <= desc_tuple;
    p1_length <= desc_data[DESC_LENGTH_LO +: LENGTH_BITS];
    p1_class <= desc_data[DESC_CLASS_LO +: 2];
    p1_fin <= desc_data[DESC_FLAGS_LO + FLAG_FIN];
    p1_rst <= desc_data[DESC_FLAGS_LO + FLAG_RST];
  end

  // P2: hash into set and tag
  mlfq_crc32 u_crc (
    .tuple (p1_tuple),
    .crc   (crc)
  );

  // The pointer moves only when the sweep in flight reaches P7, so it still holds this sweep's set.
  always_comb begin
    p2_next.set = p1_sweep ? sweep_set : crc[SET_BITS-1:0];
    p2_next.tag = crc[SET_BITS +: TAG_BITS];
    p2_next.flow_class = p1_class;
    p2_next.length = p1_length;
    p2_next.closing = (p1_tuple[7:0] == PROTOCOL_TCP) & (p1_fin | p1_rst);
    p2_next.handle = p1_handle;
  end

  // Read the bank that holds the set
  assign read_enable_next[0] = (p2_packet | p2_sweep) & ~p2_op.set[WORD_BITS];
  assign read_enable_next[1] = (p2_packet | p2_sweep) & p2_op.set[WORD_BITS];

  // P2 to P5 op registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      p2_packet <= 1'b0;
      p2_sweep <= 1'b0;
      p3_packet <= 1'b0;
      p3_sweep <= 1'b0;
      p4_packet <= 1'b0;
      p4_sweep <= 1'b0;
      p5_packet <= 1'b0;
      p5_sweep <= 1'b0;
      read_enable <= '0;
    end else begin
      p2_packet <= p1_packet;
      p2_sweep <= p1_sweep;
      p3_packet <= p2_packet;
      p3_sweep <= p2_sweep;
      p4_packet <= p3_packet;
      p4_sweep <= p3_sweep;
      p5_packet <= p4_packet;
      p5_sweep <= p4_sweep;
      read_enable <= read_enable_next;
    end
  end

  always_ff @(posedge core_clk) begin
    p2_op <= p2_next;
    p3_op <= p2_op;
    p4_op <= p3_op;
    p5_op <= p4_op;
  end

  assign read_address = p3_op.set[WORD_BITS-1:0];

  // P3: compare the key with the four ops ahead, whose writes the read misses
  assign set_equal[1] = p3_op.set == p4_op.set;
  assign set_equal[2] = p3_op.set == p5_op.set;
  assign set_equal[3] = p3_op.set == p6_set;
  assign set_equal[4] = p3_op.set == p7_set;
  assign key_equal[1] = set_equal[1] & ({p3_op.flow_class, p3_op.tag} == {p4_op.flow_class, p4_op.tag});
  assign key_equal[2] = set_equal[2] & ({p3_op.flow_class, p3_op.tag} == {p5_op.flow_class, p5_op.tag});
  assign key_equal[3] = set_equal[3] & ({p3_op.flow_class, p3_op.tag} == {p6_class, p6_tag});
  assign key_equal[4] = set_equal[4] & ({p3_op.flow_class, p3_op.tag} == {p7_class, p7_tag});

  always_ff @(posedge core_clk) begin
    p4_set_equal <= set_equal;
    p4_key_equal <= key_equal;
  end

  assign p4_tag = p4_op.tag;
  assign p4_class = p4_op.flow_class;

  assign p5_set = p5_op.set;
  assign p5_tag = p5_op.tag;
  assign p5_class = p5_op.flow_class;
  assign p5_length = p5_op.length;
  assign p5_closing = p5_op.closing;
  assign p5_handle = p5_op.handle;

  // Arm the checks once a reset has acted. The start value serves simulation only, because the
  // state before the first reset is arbitrary.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the pointer held still while the sweep took its set
  always_ff @(posedge core_clk) begin
    if (checks_armed && reset_n && p2_sweep) begin
      assert (p2_op.set == sweep_set);
    end
  end

endmodule
