// Reset synchronizers and the reset pipelines of the top and of the partition columns.
module top_reset (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,                // raw, asynchronous
  input  logic rst_ring_n,                // raw, asynchronous
  output logic [2:0] core_column_rst_n,   // one per partition column
  output logic [2:0] ring_column_rst_n,
  output logic core_rst_n,                // the top's own logic
  output logic ring_rst_n
);

  logic core_synced_n;
  logic ring_synced_n;
  logic [2:0] core_pipeline_n;
  logic [2:0] ring_pipeline_n;

  // SYNCHRONIZERS
  // The raw reset is the data of the chain, so the chain itself is never reset.
  synchronizer #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_synced_n)
  );

  synchronizer #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_ring_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_synced_n)
  );

  // PIPELINES
  // A partition sees the column register, the boundary register and its own input register,
  // so the top's logic takes three registers after the synchronizer as well. The checks in
  // the top's units count on these six registers from the port to core_rst_n.
  always_ff @(posedge clk_core) begin
    core_column_rst_n <= {3{core_synced_n}};
    core_pipeline_n <= {core_pipeline_n[1:0], core_synced_n};
  end

  always_ff @(posedge clk_ring) begin
    ring_column_rst_n <= {3{ring_synced_n}};
    ring_pipeline_n <= {ring_pipeline_n[1:0], ring_synced_n};
  end

  assign core_rst_n = core_pipeline_n[2];
  assign ring_rst_n = ring_pipeline_n[2];

endmodule
