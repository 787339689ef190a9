// Flow update and sweep

module mlfq_update
  import mlfq_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 reset_n,

  input  logic                                 hold,
  input  logic                                 inject_parity,
  input  logic [4:0]                           idle_epochs,
  input  logic [EPOCH_BITS-1:0]                next_epoch,
  input  logic                                 init_write,
  input  logic [WORD_BITS-1:0]                 init_word,

  // op in P6
  input  logic                                 p6_packet,
  input  logic                                 p6_sweep,
  input  logic [SET_BITS-1:0]                  p6_set,
  input  logic [TAG_BITS-1:0]                  p6_tag,
  input  logic [1:0]                           p6_class,
  input  logic [LENGTH_BITS-1:0]               p6_length,
  input  logic                                 p6_closing,
  input  logic [15:0]                          p6_handle,
  input  logic [EPOCH_BITS-1:0]                p6_epoch,
  input  logic                                 p6_same_key,
  input  logic                                 p6_same_set,
  input  logic [WAYS-1:0]                      p6_error_ways,
  input  logic                                 p6_target_found,
  input  logic [WAYS-1:0]                      p6_target_way,
  input  logic [31:0]                          p6_target_count,
  input  logic [1:0]                           p6_target_class,
  input  logic                                 p6_target_finished,
  input  logic                                 p6_target_final,
  input  logic                                 p6_more,
  input  logic [WAYS-1:0]                      p6_best_way,
  input  logic [31:0]                          p6_best_count,
  input  logic [1:0]                           p6_best_class,
  input  logic                                 p6_best_final,
  input  logic [WAYS-1:0]                      p6_second_way,
  input  logic [31:0]                          p6_second_count,
  input  logic [1:0]                           p6_second_class,
  input  logic                                 p6_second_final,

  // write register (P7)
  output logic                                 write_all,
  output logic [WAYS-1:0]                      write_way,
  output logic [SET_BITS-1:0]                  write_set,
  output logic [ENTRY_BITS-1:0]                write_word,

  // write records of the ops two to four ahead, for the overlay
  output logic [3:2][WAYS-1:0]                 record_way,
  output logic [4:2]                           record_valid,
  output logic [4:2]                           record_finished,
  output logic [4:2][EPOCH_BITS+2:0]           record_key,
  output logic [4:2]                           record_candidate,
  output logic [4:2][31:0]                     record_count,
  output logic [4:2][1:0]                      record_class,

  // result fields
  output logic                                 p7_packet,
  output logic [15:0]                          p7_handle,
  output logic                                 p7_new_flow,
  output logic                                 p7_table_error,

  output logic                                 final_valid,
  output logic [1:0]                           final_class,
  output logic [31:0]                          final_size,
  output logic                                 stat_parity_error,
  output logic                                 stat_sweep_pass,
  output logic [SET_BITS-1:0]                  sweep_set
);

  localparam int HOLD_COUNT_BITS = $clog2(HOLD_OVERRIDE_SWEEPS + 1);

  logic [WAYS-1:0]           wrote;
  logic                      previous_valid;
  logic                      previous_finished;
  logic [31:0]               previous_count;
  logic [1:0]                previous_class;
  logic [EPOCH_BITS-1:0]     previous_stamp;

  logic                      target_lost;
  logic                      use_target;
  logic                      best_lost;
  logic                      best_taken;
  logic [WAYS-1:0]           victim_way;
  logic                      victim_final;
  logic [31:0]               victim_count;
  logic [1:0]                victim_class;
  logic                      new_flow;

  logic [31:0]               old_count;
  logic [LENGTH_BITS-1:0]    length;
  logic                      carry_low;
  logic [LENGTH_BITS-1:0]    sum_low;
  logic [31-LENGTH_BITS:0]   high_same;
  logic [31-LENGTH_BITS:0]   high_next;
  logic                      carry_high;
  logic [31-LENGTH_BITS:0]   sum_high;
  logic                      high_parity;
  logic                      carry;
  logic [31:0]               new_count;
  logic                      count_parity;
  logic                      field_parity;
  logic                      finished;
  logic [WAYS-1:0]           packet_way;

  logic [EPOCH_BITS-1:0]     previous_age;
  logic                      previous_candidate;
  logic                      still_candidate;
  logic [HOLD_COUNT_BITS-1:0] hold_count;
  logic                      hold_override;
  logic                      act;
  logic                      stopped;
  logic                      advance;
  logic [31:0]               swept_count;
  logic [1:0]                swept_class;
  logic                      swept_final;

  logic                      inject_armed;
  logic                      table_error;
  logic [ENTRY_BITS-1:0]     word_next;
  logic [WAYS-1:0]           way_next;
  logic [EPOCH_BITS-1:0]     write_age_next;
  logic                      write_expired_next;
  logic [EPOCH_BITS+2:0]     write_key_next;
  logic [EPOCH_BITS+2:0]     write_key;
  logic                      write_candidate;

  logic [WAYS-1:0]           history_way;
  logic                      history_valid;
  logic                      history_finished;
  logic [31:0]               history_count;
  logic [1:0]                history_class;
  logic [EPOCH_BITS-1:0]     history_stamp;
  logic [EPOCH_BITS-1:0]     history_age_next;
  logic                      history_expired_next;
  logic [EPOCH_BITS+2:0]     history_key_next;
  logic [EPOCH_BITS+2:0]     history_key;
  logic                      history_candidate;

  logic                      oldest_valid;
  logic                      oldest_finished;
  logic [31:0]               oldest_count;
  logic [1:0]                oldest_class;
  logic [EPOCH_BITS-1:0]     oldest_age_next;
  logic                      oldest_expired_next;
  logic [EPOCH_BITS+2:0]     oldest_key_next;
  logic [EPOCH_BITS+2:0]     oldest_key;
  logic                      oldest_candidate;

  // Write of the op one ahead, when it landed in this op's set
  assign wrote = p6_same_set ? write_way : '0;
  assign previous_valid = write_word[ENTRY_VALID];
  assign previous_finished = write_word[ENTRY_FINISHED];
  assign previous_count = write_word[31:0];
  assign previous_class = write_word[ENTRY_CLASS_LO +: 2];
  assign previous_stamp = write_word[ENTRY_STAMP_LO +: EPOCH_BITS];

  // Hit, unless the op ahead rewrote the hit way
  assign target_lost = |(wrote & p6_target_way);
  assign use_target = p6_packet & ~p6_same_key & p6_target_found & ~target_lost;
  assign new_flow = p6_packet & ~p6_same_key & ~use_target;

  // Victim, never the way that the op ahead just filled
  assign best_lost = |(wrote & p6_best_way);
  assign best_taken = best_lost & previous_valid;
  assign victim_way = best_taken ? p6_second_way : p6_best_way;
  assign victim_final = best_taken ? p6_second_final : p6_best_final & ~best_lost;
  assign victim_count = best_taken ? p6_second_count : p6_best_count;
  assign victim_class = best_taken ? p6_second_class : p6_best_class;

  // Count loop: forward the entry of the op ahead, add the length, saturate
  assign old_count = p6_same_key ? previous_count : p6_target_count & {32{use_target}};
  assign length = p6_packet ? p6_length : '0;

  // Add the length to the low bits, and form the high bits and their parity both ways meanwhile,
  // so that the stored parity needs no XOR tree behind the adder
  assign {carry_low, sum_low} = {1'b0, old_count[LENGTH_BITS-1:0]} + {1'b0, length};
  assign high_same = old_count[31:LENGTH_BITS];
  assign {carry_high, high_next} = {1'b0, high_same} + 1'b1;
  assign sum_high = carry_low ? high_next : high_same;
  assign high_parity = carry_low ? ^high_next : ^high_same;
  assign carry = carry_low & carry_high;

  // Saturate; the all-ones count has even parity
  assign new_count = carry ? '1 : {sum_high, sum_low};
  assign count_parity = ~carry & (high_parity ^ (^sum_low));

  assign finished = p6_packet & ((p6_same_key & previous_finished) | (use_target & p6_target_finished) | p6_closing);
  assign field_parity = p6_packet & (~(^{p6_tag, p6_class, p6_epoch}) ^ inject_armed);

  always_comb begin
    if (p6_same_key) begin
      packet_way = write_way;
    end else if (use_target) begin
      packet_way = p6_target_way;
    end else begin
      packet_way = victim_way;
    end
  end

  // Sweep: check the candidate again after the write of the op ahead
  assign previous_age = p6_epoch - previous_stamp;
  assign previous_candidate = previous_valid & ((previous_age >= {1'b0, idle_epochs}) | (previous_finished & (previous_age != '0)));
  assign still_candidate = p6_target_found & (~target_lost | previous_candidate);
  assign hold_override = hold_count >= HOLD_COUNT_BITS'(HOLD_OVERRIDE_SWEEPS);
  assign act = p6_sweep & still_candidate & (~hold | hold_override);
  assign stopped = p6_sweep & still_candidate & hold & ~hold_override;
  assign advance = p6_sweep & (~p6_target_found | (act & ~p6_more));
  assign swept_count = target_lost ? previous_count : p6_target_count;
  assign swept_class = target_lost ? previous_class : p6_target_class;
  assign swept_final = target_lost | p6_target_final;

  assign table_error = |(p6_error_ways & ~wrote);

  // New entry, or the all-zero word of a sweep
  always_comb begin
    word_next = '0;
    word_next[31:0] = new_count;
    word_next[ENTRY_TAG_LO +: TAG_BITS] = p6_packet ? p6_tag : '0;
    word_next[ENTRY_CLASS_LO +: 2] = p6_packet ? p6_class : '0;
    word_next[ENTRY_STAMP_LO +: EPOCH_BITS] = p6_packet ? p6_epoch : '0;
    word_next[ENTRY_FINISHED] = finished;
    word_next[ENTRY_PARITY] = count_parity ^ field_parity ^ finished;
    word_next[ENTRY_VALID] = p6_packet;
  end

  assign way_next = (packet_way & {WAYS{p6_packet}}) | (p6_target_way & {WAYS{act}});

  // P7 register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_all <= 1'b0;
      write_way <= '0;
      p7_packet <= 1'b0;
      final_valid <= 1'b0;
      stat_parity_error <= 1'b0;
    end else begin
      write_all <= init_write;
      write_way <= way_next;
      p7_packet <= p6_packet;
      final_valid <= (new_flow & victim_final) | (act & swept_final);
      stat_parity_error <= (p6_packet | p6_sweep) & table_error;
    end
  end

  always_ff @(posedge core_clk) begin
    write_set <= init_write ? {1'b0, init_word} : p6_set;
    write_word <= word_next;
    p7_handle <= p6_handle;
    p7_new_flow <= new_flow;
    p7_table_error <= table_error;
    final_size <= p6_sweep ? swept_count : victim_count;
    final_class <= p6_sweep ? swept_class : victim_class;
  end

  // Sweep pointer and hold override
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sweep_set <= '0;
      stat_sweep_pass <= 1'b0;
      hold_count <= '0;
    end else begin
      sweep_set <= sweep_set + SET_BITS'(advance);
      stat_sweep_pass <= advance & (sweep_set == '1);
      if (p6_sweep & (act | ~p6_target_found)) begin
        hold_count <= '0;
      end else if (stopped) begin
        hold_count <= hold_count + 1'b1;
      end
    end
  end

  // Parity flip for the next packet write
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
    end else begin
      inject_armed <= inject_parity | (inject_armed & ~p6_packet);
    end
  end

  // Rank the write register and the two history records ahead for the next cycle's overlay
  assign write_age_next = next_epoch - p6_epoch;
  assign history_age_next = next_epoch - previous_stamp;
  assign oldest_age_next = next_epoch - history_stamp;
  assign write_expired_next = write_age_next >= {1'b0, idle_epochs};
  assign history_expired_next = history_age_next >= {1'b0, idle_epochs};
  assign oldest_expired_next = oldest_age_next >= {1'b0, idle_epochs};

  mlfq_rank_key u_write_key (
    .valid    (p6_packet),
    .finished (finished),
    .expired  (write_expired_next),
    .age      (write_age_next),
    .key      (write_key_next)
  );

  mlfq_rank_key u_history_key (
    .valid    (previous_valid),
    .finished (previous_finished),
    .expired  (history_expired_next),
    .age      (history_age_next),
    .key      (history_key_next)
  );

  mlfq_rank_key u_oldest_key (
    .valid    (history_valid),
    .finished (history_finished),
    .expired  (oldest_expired_next),
    .age      (oldest_age_next),
    .key      (oldest_key_next)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      history_way <= '0;
    end else begin
      history_way <= write_way;
    end
  end

  always_ff @(posedge core_clk) begin
    write_key <= write_key_next;
    write_candidate <= p6_packet & (write_expired_next | (finished & (write_age_next != '0)));

    history_valid <= previous_valid;
    history_finished <= previous_finished;
    history_count <= previous_count;
    history_class <= previous_class;
    history_stamp <= previous_stamp;
    history_key <= history_key_next;
    history_candidate <= previous_valid & (history_expired_next | (previous_finished & (history_age_next != '0)));

    oldest_valid <= history_valid;
    oldest_finished <= history_finished;
    oldest_count <= history_count;
    oldest_class <= history_class;
    oldest_key <= oldest_key_next;
    oldest_candidate <= history_valid & (oldest_expired_next | (history_finished & (oldest_age_next != '0)));
  end

  assign record_way = {history_way, write_way};
  assign record_valid = {oldest_valid, history_valid, previous_valid};
  assign record_finished = {oldest_finished, history_finished, previous_finished};
  assign record_key = {oldest_key, history_key, write_key};
  assign record_candidate = {oldest_candidate, history_candidate, write_candidate};
  assign record_count = {oldest_count, history_count, previous_count};
  assign record_class = {oldest_class, history_class, previous_class};

  // Arm the checks once a reset has acted. The start value serves simulation only, because the
  // state before the first reset is arbitrary.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a packet lands on one way
  always_ff @(posedge core_clk) begin
    if (checks_armed && reset_n && p6_packet) begin
      assert ((packet_way != '0) && ((packet_way & (packet_way - 1'b1)) == '0));
    end
  end

endmodule
