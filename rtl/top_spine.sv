// Spine between the two partition rows: column registers and the top-side registers of every partition port.
module top_spine
  import fec_pkg::*;
(
  input  logic clk_core,
  input  logic clk_ring,
  input  logic core_rst_n,
  input  logic rst_port_n,                // core reset port of the top, read by the column checks alone
  input  logic ring_rst_n,
  input  logic [2:0] core_column_rst_n,
  input  logic [2:0] ring_column_rst_n,
  input  logic scan_en,

  // distributor
  input  logic beat_valid,
  input  logic [2:0] beat_partition,
  input  logic beat_sof,
  input  logic [63:0] beat_data,
  output logic [PARTITIONS-1:0] frame_credit,

  // collector
  output logic result_valid,
  output logic result_sof,
  output logic [63:0] result_data,
  input  logic [PARTITIONS-1:0] result_credit,

  // ring hub
  input  logic hub_ring_valid,
  input  logic [15:0] hub_ring_data,
  output logic ring_return_valid,
  output logic [15:0] ring_return_data,

  // partitions
  output logic [PARTITIONS-1:0] partition_rst_core_n,
  output logic [PARTITIONS-1:0] partition_rst_ring_n,
  output logic [PARTITIONS-1:0] frame_in_valid,
  output logic [PARTITIONS-1:0] frame_in_sof,
  output logic [PARTITIONS-1:0][63:0] frame_in_data,
  input  logic [PARTITIONS-1:0] frame_in_credit,
  input  logic [PARTITIONS-1:0] result_out_valid,
  input  logic [PARTITIONS-1:0] result_out_sof,
  input  logic [PARTITIONS-1:0][63:0] result_out_data,
  output logic [PARTITIONS-1:0] result_out_credit,
  output logic [PARTITIONS-1:0] ring_in_valid,
  output logic [PARTITIONS-1:0][15:0] ring_in_data,
  input  logic [PARTITIONS-1:0] ring_out_valid,
  input  logic [PARTITIONS-1:0][15:0] ring_out_data
);

  // Ring order is hub, P0, P1, P2, P5, P4, P3, hub. Entry p names the partition before P(p), and P0 takes the hub.
  localparam int RING_PREVIOUS [PARTITIONS] = '{0, 0, 1, 4, 5, 2};

  // Entry c + 1 is the output of column c, entry 0 the distributor or nothing.
  logic [3:0] beat_chain_valid;
  logic [3:0][2:0] beat_chain_partition;
  logic [3:0] beat_chain_sof;
  logic [3:0][63:0] beat_chain_data;
  logic [3:0] result_chain_valid;
  logic [3:0] result_chain_sof;
  logic [3:0][63:0] result_chain_data;

  // Entry c is the output of column c, entry 3 the collector or nothing.
  logic [3:0][PARTITIONS-1:0] frame_credit_chain;
  logic [3:0][PARTITIONS-1:0] result_credit_chain;

  logic [PARTITIONS-1:0] port_frame_credit;
  logic [PARTITIONS-1:0] port_result_valid;
  logic [PARTITIONS-1:0] port_result_sof;
  logic [PARTITIONS-1:0][63:0] port_result_data;
  logic [PARTITIONS-1:0] ring_next_valid;
  logic [PARTITIONS-1:0][15:0] ring_next_data;

  // ENDS
  assign beat_chain_valid[0] = beat_valid;
  assign beat_chain_partition[0] = beat_partition;
  assign beat_chain_sof[0] = beat_sof;
  assign beat_chain_data[0] = beat_data;
  assign frame_credit = frame_credit_chain[0];

  assign result_chain_valid[0] = 1'b0;
  assign result_chain_sof[0] = 1'b0;
  assign result_chain_data[0] = 64'd0;
  assign result_valid = result_chain_valid[3];
  assign result_sof = result_chain_sof[3];
  assign result_data = result_chain_data[3];

  assign frame_credit_chain[3] = '0;
  assign result_credit_chain[3] = result_credit;

  // COLUMNS
  for (genvar c = 0; c < 3; c++) begin : g_column
    top_spine_column #(
      .COLUMN (c)
    ) u_column (
      .clk_core           (clk_core),
      .rst_n              (core_rst_n),
      .rst_port_n         (rst_port_n),
      .scan_en            (scan_en),
      .beat_in_valid      (beat_chain_valid[c]),
      .beat_in_partition  (beat_chain_partition[c]),
      .beat_in_sof        (beat_chain_sof[c]),
      .beat_in_data       (beat_chain_data[c]),
      .beat_out_valid     (beat_chain_valid[c + 1]),
      .beat_out_partition (beat_chain_partition[c + 1]),
      .beat_out_sof       (beat_chain_sof[c + 1]),
      .beat_out_data      (beat_chain_data[c + 1]),
      .frame_credit_east  (frame_credit_chain[c + 1]),
      .frame_credit_local ({port_frame_credit[c + 3], port_frame_credit[c]}),
      .frame_credit_west  (frame_credit_chain[c]),
      .result_in_valid    (result_chain_valid[c]),
      .result_in_sof      (result_chain_sof[c]),
      .result_in_data     (result_chain_data[c]),
      .result_local_valid ({port_result_valid[c + 3], port_result_valid[c]}),
      .result_local_sof   ({port_result_sof[c + 3], port_result_sof[c]}),
      .result_local_data  ({port_result_data[c + 3], port_result_data[c]}),
      .result_out_valid   (result_chain_valid[c + 1]),
      .result_out_sof     (result_chain_sof[c + 1]),
      .result_out_data    (result_chain_data[c + 1]),
      .result_credit_east (result_credit_chain[c + 1]),
      .result_credit_west (result_credit_chain[c])
    );
  end

  // PARTITION PORTS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_port
    logic ring_previous_valid;
    logic [15:0] ring_previous_data;

    if (p == 0) begin : g_from_hub
      assign ring_previous_valid = hub_ring_valid;
      assign ring_previous_data = hub_ring_data;
    end else begin : g_from_partition
      assign ring_previous_valid = ring_next_valid[RING_PREVIOUS[p]];
      assign ring_previous_data = ring_next_data[RING_PREVIOUS[p]];
    end

    top_partition_port #(
      .INDEX (3'(p))
    ) u_port (
      .clk_core             (clk_core),
      .clk_ring             (clk_ring),
      .core_rst_n           (core_rst_n),
      .ring_rst_n           (ring_rst_n),
      .scan_en              (scan_en),
      .core_column_rst_n    (core_column_rst_n[p % 3]),
      .ring_column_rst_n    (ring_column_rst_n[p % 3]),
      .partition_rst_core_n (partition_rst_core_n[p]),
      .partition_rst_ring_n (partition_rst_ring_n[p]),
      .beat_valid           (beat_chain_valid[p % 3 + 1]),
      .beat_partition       (beat_chain_partition[p % 3 + 1]),
      .beat_sof             (beat_chain_sof[p % 3 + 1]),
      .beat_data            (beat_chain_data[p % 3 + 1]),
      .frame_in_valid       (frame_in_valid[p]),
      .frame_in_sof         (frame_in_sof[p]),
      .frame_in_data        (frame_in_data[p]),
      .frame_in_credit      (frame_in_credit[p]),
      .frame_credit         (port_frame_credit[p]),
      .result_out_valid     (result_out_valid[p]),
      .result_out_sof       (result_out_sof[p]),
      .result_out_data      (result_out_data[p]),
      .result_valid         (port_result_valid[p]),
      .result_sof           (port_result_sof[p]),
      .result_data          (port_result_data[p]),
      .result_credit        (result_credit_chain[p % 3][p]),
      .result_out_credit    (result_out_credit[p]),
      .ring_previous_valid  (ring_previous_valid),
      .ring_previous_data   (ring_previous_data),
      .ring_in_valid        (ring_in_valid[p]),
      .ring_in_data         (ring_in_data[p]),
      .ring_out_valid       (ring_out_valid[p]),
      .ring_out_data        (ring_out_data[p]),
      .ring_next_valid      (ring_next_valid[p]),
      .ring_next_data       (ring_next_data[p])
    );
  end

  assign ring_return_valid = ring_next_valid[3];
  assign ring_return_data = ring_next_data[3];

endmodule
