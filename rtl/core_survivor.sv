// Survivor selection of one slot: rank the eight candidates and copy each survivor's parent path.
module core_survivor #(
  parameter int ARRAY_W = 372
) (
  input  logic [7:0][10:0]        metric,
  input  logic [3:0]              hard_info,     // hd(L_i) of each parent path
  input  logic [5:0]              level,         // one-hot: partial-sum level that takes u
  input  logic [3:0][ARRAY_W-1:0] arrays_in,
  input  logic [3:0][62:0]        psum_in,       // level s at [2^(s+1)-2 : 2^s-1], u = 0 form
  output logic [3:0][ARRAY_W-1:0] arrays_out,
  output logic [3:0][62:0]        psum_out,
  output logic [3:0][10:0]        pm_out,
  output logic [3:0]              decision_out
);

  logic [3:0][7:0]  survivor;
  logic [3:0][3:0]  parent;
  logic [62:0]      level_mask;

  core_rank u_rank (
    .metric   (metric),
    .survivor (survivor)
  );

  // PARENT AND DECISION
  // Candidate 2l + p is path l with u = hd(L_i) XOR p.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      decision_out[r] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        parent[r][l] = survivor[r][2*l] | survivor[r][2*l+1];
        decision_out[r] = decision_out[r] | (survivor[r][2*l] & hard_info[l]) | (survivor[r][2*l+1] & ~hard_info[l]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      for (int j = (1 << s) - 1; j < (2 << s) - 1; j++) begin
        level_mask[j] = level[s];
      end
    end
  end

  // COPY
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      arrays_out[r] = '0;
      psum_out[r] = '0;
      pm_out[r] = '0;
      for (int l = 0; l < 4; l++) begin
        arrays_out[r] = arrays_out[r] | (arrays_in[l] & {ARRAY_W{parent[r][l]}});
        psum_out[r] = psum_out[r] | (psum_in[l] & {63{parent[r][l]}});
      end
      for (int c = 0; c < 8; c++) begin
        pm_out[r] = pm_out[r] | (metric[c] & {11{survivor[r][c]}});
      end
      psum_out[r] = psum_out[r] ^ (level_mask & {63{decision_out[r]}});
    end
  end

endmodule
