// Overlay and victim choice

module mlfq_overlay
  import mlfq_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 reset_n,

  // op in P5
  input  logic                                 p5_packet,
  input  logic                                 p5_sweep,
  input  logic [SET_BITS-1:0]                  p5_set,
  input  logic [TAG_BITS-1:0]                  p5_tag,
  input  logic [1:0]                           p5_class,
  input  logic [LENGTH_BITS-1:0]               p5_length,
  input  logic                                 p5_closing,
  input  logic [15:0]                          p5_handle,
  input  logic [4:1]                           p4_set_equal,
  input  logic [4:1]                           p4_key_equal,
  input  logic [EPOCH_BITS-1:0]                epoch,
  input  logic [WAY_BITS-1:0]                  rank_start,

  // entries read from the table
  input  logic [WAYS-1:0][31:0]                entry_count,
  input  logic [WAYS-1:0][1:0]                 entry_class,
  input  logic [WAYS-1:0]                      entry_valid,
  input  logic [WAYS-1:0]                      entry_finished,
  input  logic [WAYS-1:0]                      entry_error,
  input  logic [WAYS-1:0][EPOCH_BITS+2:0]      entry_key,
  input  logic [WAYS-1:0]                      entry_candidate,
  input  logic [WAYS-1:0]                      entry_hit,

  // write records of the ops two, three and four ahead; the ways of the
  // write register and first history record, a cycle before they move on
  input  logic [3:2][WAYS-1:0]                 record_way,
  input  logic [4:2]                           record_valid,
  input  logic [4:2]                           record_finished,
  input  logic [4:2][EPOCH_BITS+2:0]           record_key,
  input  logic [4:2]                           record_candidate,
  input  logic [4:2][31:0]                     record_count,
  input  logic [4:2][1:0]                      record_class,

  // P6 register
  output logic                                 p6_packet,
  output logic                                 p6_sweep,
  output logic [SET_BITS-1:0]                  p6_set,
  output logic [TAG_BITS-1:0]                  p6_tag,
  output logic [1:0]                           p6_class,
  output logic [LENGTH_BITS-1:0]               p6_length,
  output logic                                 p6_closing,
  output logic [15:0]                          p6_handle,
  output logic [EPOCH_BITS-1:0]                p6_epoch,
  output logic                                 p6_same_key,
  output logic                                 p6_same_set,
  output logic [WAYS-1:0]                      p6_error_ways,
  output logic                                 p6_target_found,
  output logic [WAYS-1:0]                      p6_target_way,
  output logic [31:0]                          p6_target_count,
  output logic [1:0]                           p6_target_class,
  output logic                                 p6_target_finished,
  output logic                                 p6_target_final,
  output logic                                 p6_more,
  output logic [WAYS-1:0]                      p6_best_way,
  output logic [31:0]                          p6_best_count,
  output logic [1:0]                           p6_best_class,
  output logic                                 p6_best_final,
  output logic [WAYS-1:0]                      p6_second_way,
  output logic [31:0]                          p6_second_count,
  output logic [1:0]                           p6_second_class,
  output logic                                 p6_second_final
);

  localparam int KEY_BITS = 3 + EPOCH_BITS;

  logic [2:1]                        p5_set_equal;
  logic [4:1]                        p5_key_equal;
  logic [4:3][WAYS-1:0]              p5_from_history;
  logic [4:2][WAYS-1:0]              from_record;

  logic [4:2]                        record_hit;

  logic [WAYS-1:0][KEY_BITS-1:0]     base_key;
  logic [WAYS-1:0]                   base_candidate;
  logic [WAYS-1:0]                   base_hit;
  logic [WAYS-1:0]                   base_final;
  logic [WAYS-1:0]                   base_finished;
  logic [WAYS-1:0]                   base_error;
  logic [WAYS-1:0][31:0]             base_count;
  logic [WAYS-1:0][1:0]              base_class;

  logic [WAYS-1:0]                   way_candidate;
  logic [WAYS-1:0]                   way_hit;
  logic [WAYS-1:0]                   way_final;
  logic [WAYS-1:0]                   way_finished;
  logic [WAYS-1:0]                   way_error;
  logic [WAYS-1:0][31:0]             way_count;
  logic [WAYS-1:0][1:0]              way_class;

  logic [WAYS-1:0]                   best;
  logic [WAYS-1:0]                   second;
  logic [WAYS-1:0]                   first_candidate;
  logic [WAYS-1:0]                   target;

  logic [31:0]                       target_count;
  logic [1:0]                        target_class;
  logic                              target_finished;
  logic                              target_final;
  logic [31:0]                       best_count;
  logic [1:0]                        best_class;
  logic                              best_final;
  logic [31:0]                       second_count;
  logic [1:0]                        second_class;
  logic                              second_final;

  // P5: match the two history records a cycle early, while they are still the write register and
  // the first history record
  always_ff @(posedge core_clk) begin
    p5_set_equal <= p4_set_equal[2:1];
    p5_key_equal <= p4_key_equal;
    p5_from_history[3] <= record_way[2] & {WAYS{p4_set_equal[3]}};
    p5_from_history[4] <= record_way[3] & {WAYS{p4_set_equal[4]}};
  end

  assign from_record[2] = record_way[2] & {WAYS{p5_set_equal[2]}};
  assign from_record[3] = p5_from_history[3];
  assign from_record[4] = p5_from_history[4];

  // Record hits, shared by every way
  always_comb begin
    for (int d = 2; d <= 4; d++) begin
      record_hit[d] = record_valid[d] & p5_key_equal[d];
    end
  end

  // Overlay the two history records on the read entries, older first
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      base_key[w] = entry_error[w] ? '0 : entry_key[w];
      base_candidate[w] = entry_error[w] | entry_candidate[w];
      base_hit[w] = ~entry_error[w] & entry_hit[w];
      base_final[w] = entry_valid[w] & ~entry_error[w];
      base_finished[w] = entry_finished[w];
      base_error[w] = entry_error[w];
      base_count[w] = entry_count[w];
      base_class[w] = entry_class[w];
      for (int d = 4; d >= 3; d--) begin
        if (from_record[d][w]) begin
          base_key[w] = record_key[d];
          base_candidate[w] = record_candidate[d];
          base_hit[w] = record_hit[d];
          base_final[w] = record_valid[d];
          base_finished[w] = record_finished[d];
          base_error[w] = 1'b0;
          base_count[w] = record_count[d];
          base_class[w] = record_class[d];
        end
      end
    end
  end

  // Overlay the write register's record last, as late as its way is known
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (from_record[2][w]) begin
        way_candidate[w] = record_candidate[2];
        way_hit[w] = record_hit[2];
        way_final[w] = record_valid[2];
        way_finished[w] = record_finished[2];
        way_error[w] = 1'b0;
        way_count[w] = record_count[2];
        way_class[w] = record_class[2];
      end else begin
        way_candidate[w] = base_candidate[w];
        way_hit[w] = base_hit[w];
        way_final[w] = base_final[w];
        way_finished[w] = base_finished[w];
        way_error[w] = base_error[w];
        way_count[w] = base_count[w];
        way_class[w] = base_class[w];
      end
    end
  end

  // Best and second best victim
  mlfq_victim_rank #(
    .KEY_BITS (KEY_BITS)
  ) u_rank (
    .key           (base_key),
    .record_key    (record_key[2]),
    .record_select (from_record[2]),
    .start         (rank_start),
    .best          (best),
    .second        (second)
  );

  // Lowest sweep candidate
  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      first_candidate[w] = way_candidate[w] & ~seen;
      seen = seen | way_candidate[w];
    end
  end

  // A packet targets its hit way, a sweep its candidate
  assign target = p5_sweep ? first_candidate : way_hit;

  // Select the target, best and second entries
  always_comb begin
    target_count = '0;
    target_class = '0;
    target_finished = 1'b0;
    target_final = 1'b0;
    best_count = '0;
    best_class = '0;
    best_final = 1'b0;
    second_count = '0;
    second_class = '0;
    second_final = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      target_count = target_count | (way_count[w] & {32{target[w]}});
      target_class = target_class | (way_class[w] & {2{target[w]}});
      target_finished = target_finished | (way_finished[w] & target[w]);
      target_final = target_final | (way_final[w] & target[w]);
      best_count = best_count | (way_count[w] & {32{best[w]}});
      best_class = best_class | (way_class[w] & {2{best[w]}});
      best_final = best_final | (way_final[w] & best[w]);
      second_count = second_count | (way_count[w] & {32{second[w]}});
      second_class = second_class | (way_class[w] & {2{second[w]}});
      second_final = second_final | (way_final[w] & second[w]);
    end
  end

  // P6 register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      p6_packet <= 1'b0;
      p6_sweep <= 1'b0;
    end else begin
      p6_packet <= p5_packet;
      p6_sweep <= p5_sweep;
    end
  end

  always_ff @(posedge core_clk) begin
    p6_set <= p5_set;
    p6_tag <= p5_tag;
    p6_class <= p5_class;
    p6_length <= p5_length;
    p6_closing <= p5_closing;
    p6_handle <= p5_handle;
    p6_epoch <= epoch;
    p6_same_key <= p5_packet & p6_packet & p5_key_equal[1];
    p6_same_set <= p5_set_equal[1];
    p6_error_ways <= way_error;
    p6_target_found <= |target;
    p6_target_way <= target;
    p6_target_count <= target_count;
    p6_target_class <= target_class;
    p6_target_finished <= target_finished;
    p6_target_final <= target_final;
    p6_more <= |(way_candidate & ~first_candidate);
    p6_best_way <= best;
    p6_best_count <= best_count;
    p6_best_class <= best_class;
    p6_best_final <= best_final;
    p6_second_way <= second;
    p6_second_count <= second_count;
    p6_second_class <= second_class;
    p6_second_final <= second_final;
  end

  // Arm the checks once a reset has acted. The start value serves simulation only, because the
  // state before the first reset is arbitrary.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the one-hot selects of live ops
  always_ff @(posedge core_clk) begin
    if (checks_armed && reset_n && p5_packet) begin
      assert ((way_hit & (way_hit - 1'b1)) == '0);
      assert ((best != '0) && ((best & (best - 1'b1)) == '0));
      assert ((second != '0) && ((second & (second - 1'b1)) == '0));
    end
  end

endmodule
