// Top-side registers of every functional port of one partition.
module top_partition_port #(
  parameter logic [2:0] INDEX = 3'd0
) (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic core_rst_n,                 // the top's own resets
  input  logic ring_rst_n,
  input  logic scan_en,

  // resets
  input  logic core_column_rst_n,
  input  logic ring_column_rst_n,
  output logic partition_rst_core_n,
  output logic partition_rst_ring_n,

  // tile beats
  input  logic beat_valid,
  input  logic [2:0] beat_partition,
  input  logic beat_sof,
  input  logic [63:0] beat_data,
  output logic frame_in_valid,
  output logic frame_in_sof,
  output logic [63:0] frame_in_data,
  input  logic frame_in_credit,
  output logic frame_credit,

  // payload rows
  input  logic result_out_valid,
  input  logic result_out_sof,
  input  logic [63:0] result_out_data,
  output logic result_valid,
  output logic result_sof,
  output logic [63:0] result_data,
  input  logic result_credit,
  output logic result_out_credit,

  // ring
  input  logic ring_previous_valid,
  input  logic [15:0] ring_previous_data,
  output logic ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [15:0] ring_out_data,
  output logic ring_next_valid,
  output logic [15:0] ring_next_data
);

  logic beat_mine;
  logic frame_in_clk;
  logic result_clk;

  // RESETS
  always_ff @(posedge clk_core) begin
    partition_rst_core_n <= core_column_rst_n;
  end

  always_ff @(posedge clk_ring) begin
    partition_rst_ring_n <= ring_column_rst_n;
  end

  // CORE CONTROL
  assign beat_mine = beat_valid & (beat_partition == INDEX);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_in_valid <= 1'b0;
      frame_credit <= 1'b0;
      result_valid <= 1'b0;
      result_out_credit <= 1'b0;
    end else begin
      frame_in_valid <= beat_mine;
      frame_credit <= frame_in_credit;
      result_valid <= result_out_valid;
      result_out_credit <= result_credit;
    end
  end

  // CORE DATA
  clock_gate u_frame_in_gate (
    .clk     (clk_core),
    .enable  (beat_mine),
    .scan_en (scan_en),
    .rst_n   (core_rst_n),
    .gclk    (frame_in_clk)
  );

  // The gate is open in reset, so the start-of-frame bits take their reset like any other flop.
  always_ff @(posedge frame_in_clk) begin
    if (!core_rst_n) begin
      frame_in_sof <= 1'b0;
    end else begin
      frame_in_sof <= beat_sof;
    end
  end

  always_ff @(posedge frame_in_clk) begin
    frame_in_data <= beat_data;
  end

  clock_gate u_result_gate (
    .clk     (clk_core),
    .enable  (result_out_valid),
    .scan_en (scan_en),
    .rst_n   (core_rst_n),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!core_rst_n) begin
      result_sof <= 1'b0;
    end else begin
      result_sof <= result_out_sof;
    end
  end

  always_ff @(posedge result_clk) begin
    result_data <= result_out_data;
  end

  // RING
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_next_valid <= 1'b0;
    end else begin
      ring_in_valid <= ring_previous_valid;
      ring_next_valid <= ring_out_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_in_data <= ring_previous_data;
    ring_next_data <= ring_out_data;
  end

endmodule
