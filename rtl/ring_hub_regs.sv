// Core-domain counters of the top that the ring reaches.
module ring_hub_regs (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic [1:0] address,
  output logic [fec_pkg::RING_W-1:0] read_data,
  input  logic frame_in_event,
  input  logic frame_out_event,
  input  logic framing_error_event
);

  logic [15:0] frames_in;
  logic [15:0] frames_out;
  logic [15:0] framing_errors;

  ring_event_counter #(
    .WIDTH (16)
  ) u_frames_in (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .event_pulse (frame_in_event),
    .count       (frames_in)
  );

  ring_event_counter #(
    .WIDTH (16)
  ) u_frames_out (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .event_pulse (frame_out_event),
    .count       (frames_out)
  );

  ring_event_counter #(
    .WIDTH (16)
  ) u_framing_errors (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .event_pulse (framing_error_event),
    .count       (framing_errors)
  );

  always_comb begin
    case (address)
      2'd1: read_data = frames_in;
      2'd2: read_data = frames_out;
      2'd3: read_data = framing_errors;
      default: read_data = '0;
    endcase
  end

endmodule
