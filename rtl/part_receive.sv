// Receive path: writes the tile beats of an incoming frame into a free C array.
module part_receive (
  input  logic clk,
  input  logic rst_n,

  input  logic beat_valid,
  input  logic beat_sof,
  input  logic [63:0] beat_data,

  input  logic free_valid,
  input  logic [1:0] free_slot,
  output logic frame_start,                      // free_slot starts to receive
  output logic frame_end,                        // the 256th beat of frame_slot is written
  output logic [1:0] frame_slot,

  output logic write,
  output logic [1:0] write_slot,
  output logic [7:0] write_address,
  output logic [63:0] write_data
);

  logic receiving;
  logic [7:0] beat;
  logic accept;

  // A start-of-frame in the middle of a frame restarts it in the same slot. Beats outside a
  // frame, and a frame that finds no free slot, are dropped.
  assign frame_start = beat_valid && beat_sof && !receiving && free_valid;
  assign accept = beat_valid && (receiving || frame_start);
  assign frame_end = accept && !beat_sof && (beat == 8'd255);

  assign write = accept;
  assign write_slot = receiving ? frame_slot : free_slot;
  assign write_address = beat_sof ? 8'd0 : beat;
  assign write_data = beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      beat <= 8'd0;
      frame_slot <= 2'd0;
    end else if (accept) begin
      if (frame_start) begin
        frame_slot <= free_slot;
      end
      receiving <= !frame_end;
      beat <= beat_sof ? 8'd1 : beat + 8'd1;
    end
  end

endmodule
