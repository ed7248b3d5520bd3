// Wrapping counter of single-cycle event pulses.
module ring_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic event_pulse,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (event_pulse) begin
      count <= count + 1'b1;
    end
  end

endmodule
