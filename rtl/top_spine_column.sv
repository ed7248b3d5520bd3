// Spine registers at one partition column, where the ports of its north and south partitions meet the spine.
module top_spine_column
  import fec_pkg::*;
#(
  parameter int COLUMN = 0                        // 0 west to 2 east; partitions COLUMN (north) and COLUMN + 3 (south)
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic rst_port_n,                        // core reset port of the top, read by the checks alone
  input  logic scan_en,

  // tile beats, eastwards
  input  logic beat_in_valid,
  input  logic [2:0] beat_in_partition,
  input  logic beat_in_sof,
  input  logic [63:0] beat_in_data,
  output logic beat_out_valid,
  output logic [2:0] beat_out_partition,
  output logic beat_out_sof,
  output logic [63:0] beat_out_data,

  // slot credits, westwards
  input  logic [PARTITIONS-1:0] frame_credit_east,
  input  logic [1:0] frame_credit_local,          // north, south
  output logic [PARTITIONS-1:0] frame_credit_west,

  // payload rows, eastwards
  input  logic result_in_valid,
  input  logic result_in_sof,
  input  logic [63:0] result_in_data,
  input  logic [1:0] result_local_valid,
  input  logic [1:0] result_local_sof,
  input  logic [1:0][63:0] result_local_data,
  output logic result_out_valid,
  output logic result_out_sof,
  output logic [63:0] result_out_data,

  // beat credits, westwards
  input  logic [PARTITIONS-1:0] result_credit_east,
  output logic [PARTITIONS-1:0] result_credit_west
);

  localparam logic [7:0] REACHED = (COLUMN == 0) ? 8'b0011_1111 : (COLUMN == 1) ? 8'b0011_0110 : 8'b0010_0100;   // partitions in this column or east of it

  logic beat_column_ok;
  logic beat_load;
  logic beat_clk;
  logic result_load;
  logic result_sof_merged;
  logic [63:0] result_data_merged;
  logic result_clk;

  // TILE BEATS
  // A beat goes no further east than the column of its partition.
  assign beat_column_ok = REACHED[beat_in_partition];
  assign beat_load = beat_in_valid & beat_column_ok;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_out_valid <= 1'b0;
    end else begin
      beat_out_valid <= beat_load;
    end
  end

  clock_gate u_beat_gate (
    .clk     (clk_core),
    .enable  (beat_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_out_partition <= beat_in_partition;
    beat_out_sof <= beat_in_sof;
    beat_out_data <= beat_in_data;
  end

  // CREDITS
  // Only the bits of partitions that lie on the way of each credit are registered here.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit
    if (p % 3 >= COLUMN) begin : g_frame_stage
      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          frame_credit_west[p] <= 1'b0;
        end else begin
          frame_credit_west[p] <= (p % 3 == COLUMN) ? frame_credit_local[p / 3] : frame_credit_east[p];
        end
      end
    end else begin : g_frame_none
      assign frame_credit_west[p] = 1'b0;
    end

    if (p % 3 <= COLUMN) begin : g_result_stage
      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          result_credit_west[p] <= 1'b0;
        end else begin
          result_credit_west[p] <= result_credit_east[p];
        end
      end
    end else begin : g_result_none
      assign result_credit_west[p] = 1'b0;
    end
  end

  // PAYLOAD ROWS
  // Only the partition whose turn it is holds beat credits, so at most one of the three sources is valid.
  assign result_load = result_in_valid | result_local_valid[0] | result_local_valid[1];
  assign result_sof_merged = (result_in_valid & result_in_sof) | (result_local_valid[0] & result_local_sof[0]) | (result_local_valid[1] & result_local_sof[1]);
  assign result_data_merged = ({64{result_in_valid}} & result_in_data) | ({64{result_local_valid[0]}} & result_local_data[0]) | ({64{result_local_valid[1]}} & result_local_data[1]);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      result_out_valid <= 1'b0;
    end else begin
      result_out_valid <= result_load;
    end
  end

  clock_gate u_result_gate (
    .clk     (clk_core),
    .enable  (result_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_out_sof <= result_sof_merged;
    result_out_data <= result_data_merged;
  end

  // CHECKS
  // rst_n reaches this unit from the reset port through six registers that start at random,
  // so a check also waits until the port itself has been high for seven samples.
  property after_reset(check);
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
      (rst_port_n && $past(rst_port_n, 1) && $past(rst_port_n, 2) && $past(rst_port_n, 3)
        && $past(rst_port_n, 4) && $past(rst_port_n, 5) && $past(rst_port_n, 6)) |-> check;
  endproperty

  result_one_source: assert property (after_reset(
    (32'(result_in_valid) + 32'(result_local_valid[0]) + 32'(result_local_valid[1])) <= 1));

endmodule
