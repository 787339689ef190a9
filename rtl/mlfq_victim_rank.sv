// Victim rank

module mlfq_victim_rank
  import mlfq_pkg::*;
#(
  parameter int KEY_BITS = 9
) (
  input  logic [WAYS-1:0][KEY_BITS-1:0] key,
  input  logic [KEY_BITS-1:0]           record_key,
  input  logic [WAYS-1:0]               record_select,
  input  logic [WAY_BITS-1:0]           start,
  output logic [WAYS-1:0]               best,
  output logic [WAYS-1:0]               second
);

  logic [WAYS-1:0][WAYS-1:0] in_turn;
  logic [WAYS-1:0][WAYS-1:0] key_ahead;
  logic [WAYS-1:0]           record_before;
  logic [WAYS-1:0]           record_equal;
  logic [WAYS-1:0][WAYS-1:0] ahead;

  // in_turn[i][j]: way i comes before way j in the rotation from start
  always_comb begin
    in_turn = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        in_turn[i][j] = (start <= WAY_BITS'(i)) | (start > WAY_BITS'(j));
        in_turn[j][i] = ~in_turn[i][j];
      end
    end
  end

  // Compare every pair of keys once, and the newest record's key with each way's
  always_comb begin
    key_ahead = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        key_ahead[i][j] = (key[i] < key[j]) | ((key[i] == key[j]) & in_turn[i][j]);
        key_ahead[j][i] = ~key_ahead[i][j];
      end
      record_before[i] = record_key < key[i];
      record_equal[i] = record_key == key[i];
    end
  end

  // The newest record's way is known late, so its compares replace a pair's result last
  always_comb begin
    ahead = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        if (i != j) begin
          if (record_select[i]) begin
            ahead[i][j] = record_before[j] | (record_equal[j] & in_turn[i][j]);
          end else if (record_select[j]) begin
            ahead[i][j] = (~record_before[i] & ~record_equal[i]) | (record_equal[i] & in_turn[i][j]);
          end else begin
            ahead[i][j] = key_ahead[i][j];
          end
        end
      end
    end
  end

  // Pick the way with no way ahead and the way with exactly one
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      logic [WAYS-1:0] behind;
      logic [WAYS-1:0] others;

      for (int j = 0; j < WAYS; j++) begin
        behind[j] = ahead[j][i];
      end
      others = behind & (behind - 1'b1);
      best[i] = behind == '0;
      second[i] = (behind != '0) & (others == '0);
    end
  end

endmodule
