// Single-port 256x64 SRAM with its read data registered at the macro edge.
module sram_256x64 (
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data     // two cycles after the read
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The macro output is only defined in the cycle after a read, and the consumers sample it a cycle later.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
