// Core-domain registers of a partition that the ring reaches.
module ring_part_regs (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic access,
  input  logic write,
  input  logic [4:0] address,
  input  logic [fec_pkg::RING_W-1:0] write_data,
  output logic [fec_pkg::RING_W-1:0] read_data,
  output logic [8*fec_pkg::ALPHA_W-1:0] alpha,
  output logic [8*fec_pkg::BETA_W-1:0] beta,
  input  logic frame_in_event,
  input  logic frame_out_event,
  input  logic [5:0] slot_state
);

  localparam int ALPHA_W = fec_pkg::ALPHA_W;
  localparam int BETA_W = fec_pkg::BETA_W;

  // WEIGHTS
  logic weight_write;
  logic weight_clk;

  assign weight_write = access & write & ~address[4];

  clock_gate u_weight_gate (
    .clk     (clk_core),
    .enable  (weight_write),
    .scan_en (scan_en),
    .rst_n   (rst_core_n),
    .gclk    (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (!rst_core_n) begin
      alpha <= fec_pkg::ALPHA_RESET;
      beta <= fec_pkg::BETA_RESET;
    end else if (weight_write) begin
      for (int h = 0; h < 8; h++) begin
        if (!address[3] && address[2:0] == 3'(h)) begin
          alpha[ALPHA_W*h +: ALPHA_W] <= write_data[ALPHA_W-1:0];
        end
        if (address[3] && address[2:0] == 3'(h)) begin
          beta[BETA_W*h +: BETA_W] <= write_data[BETA_W-1:0];
        end
      end
    end
  end

  // FRAME COUNTERS
  logic [15:0] frames_in;
  logic [15:0] frames_out;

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

  // READ MULTIPLEXER
  always_comb begin
    read_data = '0;
    if (!address[4]) begin
      if (address[3]) begin
        read_data[BETA_W-1:0] = beta[BETA_W*address[2:0] +: BETA_W];
      end else begin
        read_data[ALPHA_W-1:0] = alpha[ALPHA_W*address[2:0] +: ALPHA_W];
      end
    end else begin
      case (address[3:0])
        4'd0: read_data = frames_in;
        4'd1: read_data = frames_out;
        4'd2: read_data[5:0] = slot_state;
        default: read_data = '0;
      endcase
    end
  end

endmodule
