// Second descent stage of one path: the last f stages and the leaf LLRs of the slot.
module core_lower_descent (
  input  logic            from_level3,   // the descent passes level 3: A2 is formed here
  input  logic            from_level2,   // the descent passes level 2: A1 is formed here
  input  logic            odd,           // the target bit is odd: its LLR is a g stage on A1
  input  logic            pair,          // a frozen bit and its information bit
  input  logic [7:0][5:0] a3,
  input  logic [3:0][5:0] a2,
  input  logic [1:0][5:0] a1,
  input  logic            ps0,
  output logic [3:0][5:0] a2_next,
  output logic [1:0][5:0] a1_next,
  output logic [5:0]      leaf_frozen,
  output logic [5:0]      leaf_info
);

  logic [3:0][5:0] level2_f;
  logic [1:0][5:0] level1_f;
  logic [5:0]      leaf_f;
  logic [5:0]      leaf_g;

  for (genvar k = 0; k < 4; k++) begin : g_level2
    core_llr_f u_f (
      .a (a3[k]),
      .b (a3[k+4]),
      .y (level2_f[k])
    );
  end

  assign a2_next = from_level3 ? level2_f : a2;

  for (genvar k = 0; k < 2; k++) begin : g_level1
    core_llr_f u_f (
      .a (a2_next[k]),
      .b (a2_next[k+2]),
      .y (level1_f[k])
    );
  end

  assign a1_next = from_level2 ? level1_f : a1;

  // LEAF
  core_llr_f u_leaf_f (
    .a (a1_next[0]),
    .b (a1_next[1]),
    .y (leaf_f)
  );

  // The information bit of a pair follows a frozen zero, so its g stage takes u = 0.
  core_llr_g u_leaf_g (
    .a (a1_next[0]),
    .b (a1_next[1]),
    .u (ps0 & odd),
    .y (leaf_g)
  );

  assign leaf_frozen = leaf_f;
  assign leaf_info = (odd | pair) ? leaf_g : leaf_f;

endmodule
