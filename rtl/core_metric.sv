// Candidate metrics of one slot: each path with the hard decision of its information bit and against it.
module core_metric (
  input  logic            first,        // step 0: only path 0 lives, with metric 0
  input  logic            pair,
  input  logic [3:0][10:0] pm,
  input  logic [3:0][5:0] leaf_frozen,
  input  logic [3:0][5:0] leaf_info,
  output logic [7:0][10:0] metric,
  output logic [3:0]      hard_info
);

  logic [3:0][11:0] base;
  logic [3:0][12:0] against;
  logic [3:0][4:0]  frozen_penalty;

  // The frozen bit is 0, so its penalty is |L_f| when L_f favours 1.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      frozen_penalty[l] = leaf_frozen[l][4:0] & {5{pair & leaf_frozen[l][5]}};
      base[l] = {1'b0, pm[l]} + 12'(frozen_penalty[l]);
      against[l] = {1'b0, base[l]} + 13'(leaf_info[l][4:0]);
      hard_info[l] = leaf_info[l][5];
    end
  end

  // SATURATION
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      metric[2*l] = (base[l] > 12'(fec_pkg::PM_DEAD)) ? fec_pkg::PM_DEAD : base[l][10:0];
      metric[2*l+1] = (against[l] > 13'(fec_pkg::PM_DEAD)) ? fec_pkg::PM_DEAD : against[l][10:0];
    end
    // Step 0 ranks candidate 0 first and leaves the others dead, so the selection
    // needs no case of its own: it yields PM = (0, dead, dead, dead).
    if (first) begin
      metric = {8{fec_pkg::PM_DEAD}};
      metric[0] = '0;
    end
  end

endmodule
