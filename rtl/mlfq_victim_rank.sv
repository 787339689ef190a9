// Victim rank

module mlfq_victim_rank
  import mlfq_pkg::*;
#(
  parameter int KEY_BITS = 9
) (
  input  logic [WAYS-1:0][KEY_BITS-1:0] key,
  input  logic [WAY_BITS-1:0]           start,
  output logic [WAYS-1:0]               best,
  output logic [WAYS-1:0]               second
);

  // ahead[i][j]: way i ranks before way j
  logic [WAYS-1:0][WAYS-1:0] ahead;

  // Compare every pair once, lower key first, then the way nearer the start in turn
  always_comb begin
    ahead = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        ahead[i][j] = (key[i] < key[j]) | ((key[i] == key[j]) & ((start <= WAY_BITS'(i)) | (start > WAY_BITS'(j))));
        ahead[j][i] = ~ahead[i][j];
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
