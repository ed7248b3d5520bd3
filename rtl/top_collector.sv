// Output collector: in-order beat credits to the partitions, the output FIFO and the east-edge port registers.
module top_collector
  import fec_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic rst_port_n,      // core reset port of the top, read by the checks alone
  input  logic scan_en,
  input  logic result_valid,
  input  logic result_sof,
  input  logic [63:0] result_data,
  output logic [PARTITIONS-1:0] result_credit,   // one-cycle pulse per reserved FIFO entry
  output logic dec_out_valid,
  output logic dec_out_sof,
  output logic [63:0] dec_out_data,
  input  logic dec_out_ready,
  output logic frame_out_event
);

  // An entry is busy for 13 cycles from its grant until it can be granted again when the partition
  // is P0 or P3: the grant register, three column registers, the boundary register, the partition's
  // input and output registers, the boundary register, three column registers, the FIFO write and
  // the pop. Sixteen entries keep a frame streaming while a partition adds up to three cycles of its own.
  localparam int FIFO_DEPTH = 16;
  localparam int POINTER_W = 4;

  logic [2:0] turn;                              // partition of the frame being collected
  logic [5:0] granted;                           // credits of this frame sent
  logic [5:0] received;                          // beats of this frame written
  logic [4:0] reserved;                          // FIFO entries written or granted
  logic grant;
  logic turn_done;
  logic fifo_read_valid;
  logic [65:0] fifo_read_data;
  logic pop;
  logic dec_out_last;

  // GRANTS
  assign grant = (granted != 6'(PAYLOAD_ROWS)) & (reserved != 5'(FIFO_DEPTH));
  assign turn_done = result_valid & (received == 6'(PAYLOAD_ROWS - 1));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      turn <= 3'd0;
      granted <= 6'd0;
      received <= 6'd0;
      reserved <= 5'd0;
      result_credit <= '0;
    end else begin
      result_credit <= grant ? (PARTITIONS'(1) << turn) : '0;
      reserved <= reserved + 5'(grant) - 5'(pop);
      if (turn_done) begin
        turn <= (turn == 3'(PARTITIONS - 1)) ? 3'd0 : turn + 3'd1;
        granted <= 6'd0;
        received <= 6'd0;
      end else begin
        if (grant) begin
          granted <= granted + 6'd1;
        end
        if (result_valid) begin
          received <= received + 6'd1;
        end
      end
    end
  end

  // FIFO
  top_output_fifo #(
    .DEPTH     (FIFO_DEPTH),
    .POINTER_W (POINTER_W),
    .WIDTH     (66)
  ) u_fifo (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .rst_port_n  (rst_port_n),
    .scan_en     (scan_en),
    .write_valid (result_valid),
    .write_data  ({turn_done, result_sof, result_data}),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read_take   (pop)
  );

  // PORT REGISTERS
  assign pop = fifo_read_valid & (~dec_out_valid | dec_out_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dec_out_valid <= 1'b0;
      dec_out_last <= 1'b0;
      dec_out_sof <= 1'b0;
      dec_out_data <= 64'd0;
    end else if (pop) begin
      dec_out_valid <= 1'b1;
      dec_out_last <= fifo_read_data[65];
      dec_out_sof <= fifo_read_data[64];
      dec_out_data <= fifo_read_data[63:0];
    end else if (dec_out_ready) begin
      dec_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_out_event <= 1'b0;
    end else begin
      frame_out_event <= dec_out_valid & dec_out_ready & dec_out_last;
    end
  end

  // CHECKS
  // rst_n reaches this unit from the reset port through six registers that start at random,
  // so a check also waits until the port itself has been high for seven samples.
  property after_reset(check);
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
      (rst_port_n && $past(rst_port_n, 1) && $past(rst_port_n, 2) && $past(rst_port_n, 3)
        && $past(rst_port_n, 4) && $past(rst_port_n, 5) && $past(rst_port_n, 6)) |-> check;
  endproperty

  grant_never_at_turn_end: assert property (after_reset(!(grant && turn_done)));
  beat_only_against_credit: assert property (after_reset(!(result_valid && (received == granted))));
  sof_on_first_row: assert property (after_reset(!(result_valid && (result_sof != (received == 6'd0)))));

endmodule
