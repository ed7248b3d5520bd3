// Clock gate wrapper around the kit's integrated clock gate.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,      // domain reset, synchronous: holds the gate open
  output logic gclk
);

  logic open_gate;

  // A synchronous reset must reach every flop behind the gate, after scan shift as after power-up.
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
