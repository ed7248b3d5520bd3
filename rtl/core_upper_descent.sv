// First descent stage of one path: the top g stage of a slot and its f stages down to eight LLRs.
module core_upper_descent (
  input  logic [4:0]       top,        // one-hot: level written by the top stage, 5 down to 1
  input  logic             first,      // step 0: the top stage of level 5 is an f stage
  input  logic [63:0][5:0] rprime,
  input  logic [31:0][5:0] a5,
  input  logic [15:0][5:0] a4,
  input  logic [7:0][5:0]  a3,
  input  logic [3:0][5:0]  a2,
  input  logic [1:0][5:0]  a1,
  input  logic [31:0]      ps5,
  input  logic [15:0]      ps4,
  input  logic [7:0]       ps3,
  input  logic [3:0]       ps2,
  input  logic [1:0]       ps1,
  output logic [31:0][5:0] a5_next,
  output logic [15:0][5:0] a4_next,
  output logic [7:0][5:0]  a3_next,
  output logic [3:0][5:0]  a2_next,
  output logic [1:0][5:0]  a1_next
);

  logic [31:0][5:0] upper;
  logic [31:0][5:0] lower;
  logic [31:0]      psum;
  logic [31:0][5:0] top_g;
  logic [31:0][5:0] top_f;
  logic [31:0][5:0] top_out;
  logic [15:0][5:0] level4_f;
  logic [15:0][5:0] level4;
  logic [7:0][5:0]  level3_f;

  // TOP STAGE OPERANDS
  // Unit k serves every level whose node has more than k pairs, so the operands are
  // chosen by the one-hot level and the unit count stays at 32.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      upper[k] = rprime[k] & {6{top[4]}};
      lower[k] = rprime[k+32] & {6{top[4]}};
      psum[k] = ps5[k] & top[4];
      if (k < 16) begin
        upper[k] = upper[k] | (a5[k] & {6{top[3]}});
        lower[k] = lower[k] | (a5[k+16] & {6{top[3]}});
        psum[k] = psum[k] | (ps4[k] & top[3]);
      end
      if (k < 8) begin
        upper[k] = upper[k] | (a4[k] & {6{top[2]}});
        lower[k] = lower[k] | (a4[k+8] & {6{top[2]}});
        psum[k] = psum[k] | (ps3[k] & top[2]);
      end
      if (k < 4) begin
        upper[k] = upper[k] | (a3[k] & {6{top[1]}});
        lower[k] = lower[k] | (a3[k+4] & {6{top[1]}});
        psum[k] = psum[k] | (ps2[k] & top[1]);
      end
      if (k < 2) begin
        upper[k] = upper[k] | (a2[k] & {6{top[0]}});
        lower[k] = lower[k] | (a2[k+2] & {6{top[0]}});
        psum[k] = psum[k] | (ps1[k] & top[0]);
      end
    end
  end

  // TOP STAGE
  for (genvar k = 0; k < 32; k++) begin : g_top
    core_llr_g u_g (
      .a (upper[k]),
      .b (lower[k]),
      .u (psum[k]),
      .y (top_g[k])
    );
    core_llr_f u_f (
      .a (upper[k]),
      .b (lower[k]),
      .y (top_f[k])
    );
    assign top_out[k] = first ? top_f[k] : top_g[k];
  end

  // F STAGES TO EIGHT LLRS
  for (genvar k = 0; k < 16; k++) begin : g_level4
    core_llr_f u_f (
      .a (top_out[k]),
      .b (top_out[k+16]),
      .y (level4_f[k])
    );
  end

  assign level4 = top[4] ? level4_f : top_out[15:0];

  for (genvar k = 0; k < 8; k++) begin : g_level3
    core_llr_f u_f (
      .a (level4[k]),
      .b (level4[k+8]),
      .y (level3_f[k])
    );
  end

  // WRITE BACK
  always_comb begin
    a5_next = a5;
    a4_next = a4;
    a3_next = a3;
    a2_next = a2;
    a1_next = a1;
    if (top[4]) begin
      a5_next = top_out;
    end
    if (top[4] | top[3]) begin
      a4_next = level4;
      a3_next = level3_f;
    end
    if (top[2]) begin
      a3_next = top_out[7:0];
    end
    if (top[1]) begin
      a2_next = top_out[3:0];
    end
    if (top[0]) begin
      a1_next = top_out[1:0];
    end
  end

endmodule
