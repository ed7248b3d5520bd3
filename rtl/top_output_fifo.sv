// Output FIFO of the collector, one clock-gated register bank per entry.
module top_output_fifo #(
  parameter int DEPTH = 16,
  parameter int POINTER_W = 4,                // holds 0 to DEPTH - 1
  parameter int WIDTH = 66
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic rst_port_n,      // core reset port of the top, read by the checks alone
  input  logic scan_en,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic read_take
);

  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;

  // POINTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read_take) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(write_valid) - (POINTER_W + 1)'(read_take);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (write_valid && (write_pointer == POINTER_W'(i))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entry_data[i] = entry;
  end

  assign read_valid = (count != '0);
  assign read_data = entry_data[read_pointer];

  // CHECKS
  // rst_n reaches this unit from the reset port through six registers that start at random,
  // so a check also waits until the port itself has been high for seven samples.
  property after_reset(check);
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
      (rst_port_n && $past(rst_port_n, 1) && $past(rst_port_n, 2) && $past(rst_port_n, 3)
        && $past(rst_port_n, 4) && $past(rst_port_n, 5) && $past(rst_port_n, 6)) |-> check;
  endproperty

  fifo_no_overflow: assert property (after_reset(
    !(write_valid && !read_take && (count == (POINTER_W + 1)'(DEPTH)))));
  fifo_no_underflow: assert property (after_reset(!(read_take && (count == '0))));

endmodule
