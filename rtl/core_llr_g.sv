// Min-sum g stage of two sign-magnitude LLRs and a partial sum.
module core_llr_g (
  input  logic [5:0] a,
  input  logic [5:0] b,
  input  logic       u,
  output logic [5:0] y
);

  logic       sign_a;
  logic       same_sign;
  logic [5:0] sum;
  logic [4:0] sum_saturated;
  logic       b_not_less;
  logic [4:0] b_minus_a;
  logic [4:0] a_minus_b;

  assign sign_a = a[5] ^ u;
  assign same_sign = sign_a == b[5];

  assign sum = {1'b0, a[4:0]} + {1'b0, b[4:0]};
  assign sum_saturated = sum[5] ? 5'd31 : sum[4:0];

  assign b_not_less = b[4:0] >= a[4:0];
  assign b_minus_a = b[4:0] - a[4:0];
  assign a_minus_b = a[4:0] - b[4:0];

  always_comb begin
    if (same_sign) begin
      y = {b[5], sum_saturated};
    end else if (b_not_less) begin
      y = {b[5], b_minus_a};
    end else begin
      y = {sign_a, a_minus_b};
    end
  end

endmodule
