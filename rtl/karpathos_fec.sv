// Karpathos-FEC top level: six decoder partitions around a spine with the input, the output and the ring hub.
module karpathos_fec
  import fec_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic llr_in_valid,
  input  logic llr_in_sof,
  input  logic [63:0] llr_in_data,
  output logic llr_in_ready,
  output logic dec_out_valid,
  output logic dec_out_sof,
  output logic [63:0] dec_out_data,
  input  logic dec_out_ready,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  logic core_rst_n;
  logic ring_rst_n;
  logic [2:0] core_column_rst_n;
  logic [2:0] ring_column_rst_n;
  logic head_valid;
  logic head_sof;
  logic [63:0] head_data;
  logic head_take;
  logic beat_valid;
  logic [2:0] beat_partition;
  logic beat_sof;
  logic [63:0] beat_data;
  logic [PARTITIONS-1:0] frame_credit;
  logic result_valid;
  logic result_sof;
  logic [63:0] result_data;
  logic [PARTITIONS-1:0] result_credit;
  logic frame_in_event;
  logic frame_out_event;
  logic framing_error_event;
  logic hub_ring_valid;
  logic [15:0] hub_ring_data;
  logic ring_return_valid;
  logic [15:0] ring_return_data;

  logic [PARTITIONS-1:0] partition_rst_core_n;
  logic [PARTITIONS-1:0] partition_rst_ring_n;
  logic [PARTITIONS-1:0] frame_in_valid;
  logic [PARTITIONS-1:0] frame_in_sof;
  logic [PARTITIONS-1:0][63:0] frame_in_data;
  logic [PARTITIONS-1:0] frame_in_credit;
  logic [PARTITIONS-1:0] result_out_valid;
  logic [PARTITIONS-1:0] result_out_sof;
  logic [PARTITIONS-1:0][63:0] result_out_data;
  logic [PARTITIONS-1:0] result_out_credit;
  logic [PARTITIONS-1:0] partition_ring_in_valid;
  logic [PARTITIONS-1:0][15:0] partition_ring_in_data;
  logic [PARTITIONS-1:0] partition_ring_out_valid;
  logic [PARTITIONS-1:0][15:0] partition_ring_out_data;
  logic [PARTITIONS-1:0][8:0] partition_scan_in;
  logic [PARTITIONS-1:0][8:0] partition_scan_out;

  // RESETS
  top_reset u_reset (
    .clk_core          (clk_core),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .core_column_rst_n (core_column_rst_n),
    .ring_column_rst_n (ring_column_rst_n),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n)
  );

  // INPUT
  top_llr_input u_llr_input (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .rst_port_n   (rst_core_n),
    .scan_en      (scan_en),
    .llr_in_valid (llr_in_valid),
    .llr_in_sof   (llr_in_sof),
    .llr_in_data  (llr_in_data),
    .llr_in_ready (llr_in_ready),
    .head_valid   (head_valid),
    .head_sof     (head_sof),
    .head_data    (head_data),
    .head_take    (head_take)
  );

  top_distributor u_distributor (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .rst_port_n          (rst_core_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_sof            (head_sof),
    .head_data           (head_data),
    .head_take           (head_take),
    .frame_credit        (frame_credit),
    .beat_valid          (beat_valid),
    .beat_partition      (beat_partition),
    .beat_sof            (beat_sof),
    .beat_data           (beat_data),
    .frame_in_event      (frame_in_event),
    .framing_error_event (framing_error_event)
  );

  // SPINE
  top_spine u_spine (
    .clk_core             (clk_core),
    .clk_ring             (clk_ring),
    .core_rst_n           (core_rst_n),
    .rst_port_n           (rst_core_n),
    .ring_rst_n           (ring_rst_n),
    .core_column_rst_n    (core_column_rst_n),
    .ring_column_rst_n    (ring_column_rst_n),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_partition       (beat_partition),
    .beat_sof             (beat_sof),
    .beat_data            (beat_data),
    .frame_credit         (frame_credit),
    .result_valid         (result_valid),
    .result_sof           (result_sof),
    .result_data          (result_data),
    .result_credit        (result_credit),
    .hub_ring_valid       (hub_ring_valid),
    .hub_ring_data        (hub_ring_data),
    .ring_return_valid    (ring_return_valid),
    .ring_return_data     (ring_return_data),
    .partition_rst_core_n (partition_rst_core_n),
    .partition_rst_ring_n (partition_rst_ring_n),
    .frame_in_valid       (frame_in_valid),
    .frame_in_sof         (frame_in_sof),
    .frame_in_data        (frame_in_data),
    .frame_in_credit      (frame_in_credit),
    .result_out_valid     (result_out_valid),
    .result_out_sof       (result_out_sof),
    .result_out_data      (result_out_data),
    .result_out_credit    (result_out_credit),
    .ring_in_valid        (partition_ring_in_valid),
    .ring_in_data         (partition_ring_in_data),
    .ring_out_valid       (partition_ring_out_valid),
    .ring_out_data        (partition_ring_out_data)
  );

  // OUTPUT
  top_collector u_collector (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .rst_port_n      (rst_core_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_sof      (result_sof),
    .result_data     (result_data),
    .result_credit   (result_credit),
    .dec_out_valid   (dec_out_valid),
    .dec_out_sof     (dec_out_sof),
    .dec_out_data    (dec_out_data),
    .dec_out_ready   (dec_out_ready),
    .frame_out_event (frame_out_event)
  );

  // RING HUB
  ring_hub u_ring_hub (
    .clk_ring            (clk_ring),
    .rst_ring_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .to_ring_valid       (hub_ring_valid),
    .to_ring_data        (hub_ring_data),
    .from_ring_valid     (ring_return_valid),
    .from_ring_data      (ring_return_data),
    .clk_core            (clk_core),
    .rst_core_n          (core_rst_n),
    .scan_en             (scan_en),
    .frame_in_event      (frame_in_event),
    .frame_out_event     (frame_out_event),
    .framing_error_event (framing_error_event)
  );

  // SCAN
  // Chains pass P0, P1, P2, P5, P4 and P3 in ring order. The top's own segment is stitched ahead of P0 in the layout.
  assign partition_scan_in[0] = scan_in;
  assign partition_scan_in[1] = partition_scan_out[0];
  assign partition_scan_in[2] = partition_scan_out[1];
  assign partition_scan_in[5] = partition_scan_out[2];
  assign partition_scan_in[4] = partition_scan_out[5];
  assign partition_scan_in[3] = partition_scan_out[4];
  assign scan_out = partition_scan_out[3];

  // PARTITIONS
  fec_partition u_partition_0 (
    .clk_core          (clk_core),
    .rst_core_n        (partition_rst_core_n[0]),
    .clk_ring          (clk_ring),
    .rst_ring_n        (partition_rst_ring_n[0]),
    .frame_in_valid    (frame_in_valid[0]),
    .frame_in_sof      (frame_in_sof[0]),
    .frame_in_data     (frame_in_data[0]),
    .frame_in_credit   (frame_in_credit[0]),
    .result_out_valid  (result_out_valid[0]),
    .result_out_sof    (result_out_sof[0]),
    .result_out_data   (result_out_data[0]),
    .result_out_credit (result_out_credit[0]),
    .ring_in_valid     (partition_ring_in_valid[0]),
    .ring_in_data      (partition_ring_in_data[0]),
    .ring_out_valid    (partition_ring_out_valid[0]),
    .ring_out_data     (partition_ring_out_data[0]),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[0]),
    .scan_out          (partition_scan_out[0])
  );

  fec_partition u_partition_1 (
    .clk_core          (clk_core),
    .rst_core_n        (partition_rst_core_n[1]),
    .clk_ring          (clk_ring),
    .rst_ring_n        (partition_rst_ring_n[1]),
    .frame_in_valid    (frame_in_valid[1]),
    .frame_in_sof      (frame_in_sof[1]),
    .frame_in_data     (frame_in_data[1]),
    .frame_in_credit   (frame_in_credit[1]),
    .result_out_valid  (result_out_valid[1]),
    .result_out_sof    (result_out_sof[1]),
    .result_out_data   (result_out_data[1]),
    .result_out_credit (result_out_credit[1]),
    .ring_in_valid     (partition_ring_in_valid[1]),
    .ring_in_data      (partition_ring_in_data[1]),
    .ring_out_valid    (partition_ring_out_valid[1]),
    .ring_out_data     (partition_ring_out_data[1]),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[1]),
    .scan_out          (partition_scan_out[1])
  );

  fec_partition u_partition_2 (
    .clk_core          (clk_core),
    .rst_core_n        (partition_rst_core_n[2]),
    .clk_ring          (clk_ring),
    .rst_ring_n        (partition_rst_ring_n[2]),
    .frame_in_valid    (frame_in_valid[2]),
    .frame_in_sof      (frame_in_sof[2]),
    .frame_in_data     (frame_in_data[2]),
    .frame_in_credit   (frame_in_credit[2]),
    .result_out_valid  (result_out_valid[2]),
    .result_out_sof    (result_out_sof[2]),
    .result_out_data   (result_out_data[2]),
    .result_out_credit (result_out_credit[2]),
    .ring_in_valid     (partition_ring_in_valid[2]),
    .ring_in_data      (partition_ring_in_data[2]),
    .ring_out_valid    (partition_ring_out_valid[2]),
    .ring_out_data     (partition_ring_out_data[2]),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[2]),
    .scan_out          (partition_scan_out[2])
  );

  fec_partition u_partition_3 (
    .clk_core          (clk_core),
    .rst_core_n        (partition_rst_core_n[3]),
    .clk_ring          (clk_ring),
    .rst_ring_n        (partition_rst_ring_n[3]),
    .frame_in_valid    (frame_in_valid[3]),
    .frame_in_sof      (frame_in_sof[3]),
    .frame_in_data     (frame_in_data[3]),
    .frame_in_credit   (frame_in_credit[3]),
    .result_out_valid  (result_out_valid[3]),
    .result_out_sof    (result_out_sof[3]),
    .result_out_data   (result_out_data[3]),
    .result_out_credit (result_out_credit[3]),
    .ring_in_valid     (partition_ring_in_valid[3]),
    .ring_in_data      (partition_ring_in_data[3]),
    .ring_out_valid    (partition_ring_out_valid[3]),
    .ring_out_data     (partition_ring_out_data[3]),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[3]),
    .scan_out          (partition_scan_out[3])
  );

  fec_partition u_partition_4 (
    .clk_core          (clk_core),
    .rst_core_n        (partition_rst_core_n[4]),
    .clk_ring          (clk_ring),
    .rst_ring_n        (partition_rst_ring_n[4]),
    .frame_in_valid    (frame_in_valid[4]),
    .frame_in_sof      (frame_in_sof[4]),
    .frame_in_data     (frame_in_data[4]),
    .frame_in_credit   (frame_in_credit[4]),
    .result_out_valid  (result_out_valid[4]),
    .result_out_sof    (result_out_sof[4]),
    .result_out_data   (result_out_data[4]),
    .result_out_credit (result_out_credit[4]),
    .ring_in_valid     (partition_ring_in_valid[4]),
    .ring_in_data      (partition_ring_in_data[4]),
    .ring_out_valid    (partition_ring_out_valid[4]),
    .ring_out_data     (partition_ring_out_data[4]),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[4]),
    .scan_out          (partition_scan_out[4])
  );

  fec_partition u_partition_5 (
    .clk_core          (clk_core),
    .rst_core_n        (partition_rst_core_n[5]),
    .clk_ring          (clk_ring),
    .rst_ring_n        (partition_rst_ring_n[5]),
    .frame_in_valid    (frame_in_valid[5]),
    .frame_in_sof      (frame_in_sof[5]),
    .frame_in_data     (frame_in_data[5]),
    .frame_in_credit   (frame_in_credit[5]),
    .result_out_valid  (result_out_valid[5]),
    .result_out_sof    (result_out_sof[5]),
    .result_out_data   (result_out_data[5]),
    .result_out_credit (result_out_credit[5]),
    .ring_in_valid     (partition_ring_in_valid[5]),
    .ring_in_data      (partition_ring_in_data[5]),
    .ring_out_valid    (partition_ring_out_valid[5]),
    .ring_out_data     (partition_ring_out_data[5]),
    .scan_en           (scan_en),
    .scan_in           (partition_scan_in[5]),
    .scan_out          (partition_scan_out[5])
  );

endmodule
