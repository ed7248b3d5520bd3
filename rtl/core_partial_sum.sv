// Partial-sum update of one path for u = 0; the survivor selection adds u afterwards.
module core_partial_sum (
  input  logic        clear,     // step 0: every partial sum is zero
  input  logic        pair,      // the frozen bit of a pair is 0
  input  logic [5:0]  level,     // one-hot: level that the decided bit completes
  input  logic [62:0] psum,      // level s at [2^(s+1)-2 : 2^s-1]
  output logic [62:0] psum_next
);

  logic [62:0] zero_form;        // codeword of each level's subtree with u = 0
  logic [62:0] current;

  // Every bit of the completed subtree's codeword is u XOR a sum of older partial sums,
  // so forming it here for u = 0 leaves a single XOR behind the selection.
  always_comb begin
    current = psum;
    current[0] = psum[0] & ~pair;
    zero_form = '0;
    for (int s = 1; s < 6; s++) begin
      for (int k = 0; k < (1 << s); k++) begin
        if (k < (1 << (s - 1))) begin
          zero_form[(1 << s) - 1 + k] = current[(1 << (s - 1)) - 1 + k] ^ zero_form[(1 << (s - 1)) - 1 + k];
        end else begin
          zero_form[(1 << s) - 1 + k] = zero_form[(1 << (s - 1)) - 1 + k - (1 << (s - 1))];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      for (int j = (1 << s) - 1; j < (2 << s) - 1; j++) begin
        if (clear) begin
          psum_next[j] = 1'b0;
        end else if (level[s]) begin
          psum_next[j] = zero_form[j];
        end else begin
          psum_next[j] = current[j];
        end
      end
    end
  end

endmodule
