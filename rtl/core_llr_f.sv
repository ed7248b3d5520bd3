// Min-sum f stage of two sign-magnitude LLRs.
module core_llr_f (
  input  logic [5:0] a,
  input  logic [5:0] b,
  output logic [5:0] y
);

  assign y[5] = a[5] ^ b[5];
  assign y[4:0] = (a[4:0] < b[4:0]) ? a[4:0] : b[4:0];

endmodule
