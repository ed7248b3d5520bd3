// Soft-output unit: forms the extrinsic or the decision of every position of a decoded codeword.
module core_soft_output (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          load,
  input  logic [3:0][62:0]              psum,       // survivors' partial sums before the last bit
  input  logic [3:0]                    decision,   // survivors' last bit
  input  logic [3:0][10:0]              pm,
  input  logic [63:0][5:0]              rprime,
  input  logic [fec_pkg::BETA_W-1:0]    beta,
  input  logic                          hard,
  input  logic [fec_pkg::TAG_W-1:0]     tag,
  output logic                          out_valid,
  output logic [1:0]                    out_quarter,
  output logic [15:0][3:0]              out_sym,
  output logic [fec_pkg::TAG_W-1:0]     out_tag
);

  logic                         held_clk;
  logic [3:0][62:0]             psum_q;
  logic [3:0]                   decision_q;
  logic [3:0][10:0]             pm_q;
  logic [63:0][5:0]             rprime_q;
  logic [fec_pkg::BETA_W-1:0]   beta_q;
  logic                         hard_q;
  logic [fec_pkg::TAG_W-1:0]    tag_q;
  logic                         active;
  logic [1:0]                   quarter;
  logic [3:0][63:0]             codeword;
  logic [3:1][5:0]              gap;
  logic [15:0][3:0]             symbol;

  // HELD CODEWORD
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    psum_q <= psum;
    decision_q <= decision;
    pm_q <= pm;
    rprime_q <= rprime;
    beta_q <= beta;
    hard_q <= hard;
    tag_q <= tag;
  end

  // QUARTER SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      quarter <= '0;
    end else if (load) begin
      active <= 1'b1;
      quarter <= '0;
    end else if (active) begin
      active <= quarter != 2'd3;
      quarter <= quarter + 2'd1;
    end
  end

  // CODEWORDS
  // The last bit completes the whole tree: each level doubles the word as
  // {v, PS_s XOR v}, starting from v = u.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [63:0] word;
      word = '0;
      word[0] = decision_q[l];
      for (int s = 0; s < 6; s++) begin
        for (int k = (1 << s); k < (2 << s); k++) begin
          word[k] = word[k - (1 << s)];
        end
        for (int k = 0; k < (1 << s); k++) begin
          word[k] = psum_q[l][(1 << s) - 1 + k] ^ word[k + (1 << s)];
        end
      end
      codeword[l] = word;
    end
  end

  // METRIC GAPS
  // A gap of 63 or more clamps every extrinsic, because |R'| is at most 31.
  always_comb begin
    for (int l = 1; l < 4; l++) begin
      logic [10:0] difference;
      difference = pm_q[l] - pm_q[0];
      gap[l] = (difference > 11'd63) ? 6'd63 : difference[5:0];
    end
  end

  // SYMBOLS OF THE QUARTER
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [5:0]        position;
      logic              d;
      logic [3:1]        differs;
      logic [5:0]        competitor_gap;
      logic [5:0]        llr;
      logic signed [7:0] toward;
      logic [7:0]        size;
      logic [2:0]        magnitude;
      logic              sign;
      position = {quarter, k[3:0]};
      d = codeword[0][position];
      for (int l = 1; l < 4; l++) begin
        differs[l] = codeword[l][position] != d;
      end
      if (differs[1]) begin
        competitor_gap = gap[1];
      end else if (differs[2]) begin
        competitor_gap = gap[2];
      end else begin
        competitor_gap = gap[3];
      end
      llr = rprime_q[position];

      // W = gap sd - R' = sd (gap - sd R'), so the sum is formed toward d and then signed.
      if (llr[5] == d) begin
        toward = 8'(competitor_gap) - 8'(llr[4:0]);
      end else begin
        toward = 8'(competitor_gap) + 8'(llr[4:0]);
      end
      size = toward[7] ? -toward : toward;
      magnitude = (size > 8'd7) ? 3'd7 : size[2:0];
      sign = d ^ toward[7];
      if (differs == 3'b000) begin
        magnitude = beta_q;
        sign = d;
      end
      if (hard_q) begin
        symbol[k] = {3'b000, d};
      end else if (magnitude == 3'd0) begin
        symbol[k] = 4'b0000;
      end else begin
        symbol[k] = {sign, magnitude};
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_quarter <= '0;
    end else begin
      out_valid <= active;
      out_quarter <= quarter;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      out_sym <= symbol;
      out_tag <= tag_q;
    end
  end

endmodule
