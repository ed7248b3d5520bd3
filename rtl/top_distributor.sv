// Frame distributor: input framing, slot credits and round-robin dealing of frames to the partitions.
module top_distributor
  import fec_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic rst_port_n,      // core reset port of the top, read by the checks alone
  input  logic scan_en,
  input  logic head_valid,
  input  logic head_sof,
  input  logic [63:0] head_data,
  output logic head_take,
  input  logic [PARTITIONS-1:0] frame_credit,   // one pulse per freed slot
  output logic beat_valid,
  output logic [2:0] beat_partition,
  output logic beat_sof,
  output logic [63:0] beat_data,
  output logic frame_in_event,
  output logic framing_error_event
);

  logic frame_open;
  logic [7:0] beat_count;                        // beats sent of the open frame
  logic [2:0] open_partition;
  logic [2:0] next_partition;
  logic drop_run;                                // a run of dropped beats has been counted
  logic [1:0] slot_credits [PARTITIONS];
  logic [7:0] has_credit;                        // padded to every value of next_partition
  logic credit_available;
  logic open_frame;
  logic continue_frame;
  logic pad_frame;
  logic drop_beat;
  logic send;
  logic last_beat;
  logic [PARTITIONS-1:0] credit_used;
  logic beat_clk;

  // FRAMING
  // An early start-of-frame stays at the head while the open frame is padded, so padding needs no state of its own.
  always_comb begin
    has_credit = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      has_credit[p] = (slot_credits[p] != 2'd0);
    end
  end

  assign credit_available = has_credit[next_partition];
  assign open_frame = head_valid & head_sof & ~frame_open & credit_available;
  assign continue_frame = head_valid & ~head_sof & frame_open;
  assign pad_frame = head_valid & head_sof & frame_open;
  assign drop_beat = head_valid & ~head_sof & ~frame_open;
  assign head_take = open_frame | continue_frame | drop_beat;
  assign send = open_frame | continue_frame | pad_frame;
  assign last_beat = (continue_frame | pad_frame) & (beat_count == 8'd255);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      beat_count <= 8'd0;
      open_partition <= 3'd0;
      next_partition <= 3'd0;
      drop_run <= 1'b0;
    end else begin
      if (open_frame) begin
        frame_open <= 1'b1;
        beat_count <= 8'd1;
        open_partition <= next_partition;
        next_partition <= (next_partition == 3'(PARTITIONS - 1)) ? 3'd0 : next_partition + 3'd1;
        drop_run <= 1'b0;
      end else if (continue_frame || pad_frame) begin
        frame_open <= ~last_beat;
        beat_count <= beat_count + 8'd1;
      end else if (drop_beat) begin
        drop_run <= 1'b1;
      end
    end
  end

  // SLOT CREDITS
  always_comb begin
    credit_used = '0;
    credit_used[next_partition] = open_frame;
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        slot_credits[p] <= 2'd0;
      end else begin
        slot_credits[p] <= slot_credits[p] + 2'(frame_credit[p]) - 2'(credit_used[p]);
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      frame_in_event <= 1'b0;
      framing_error_event <= 1'b0;
    end else begin
      beat_valid <= send;
      frame_in_event <= open_frame;
      framing_error_event <= (pad_frame & last_beat) | (drop_beat & ~drop_run);
    end
  end

  // The bank also loads beats that are dropped or wait for a credit, where beat_valid stays 0.
  // This keeps the framing decision out of the gate enable.
  clock_gate u_beat_gate (
    .clk     (clk_core),
    .enable  (head_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_partition <= open_frame ? next_partition : open_partition;
    beat_sof <= open_frame;
    beat_data <= pad_frame ? 64'd0 : head_data;
  end

  // CHECKS
  // rst_n reaches this unit from the reset port through six registers that start at random,
  // so a check also waits until the port itself has been high for seven samples.
  property after_reset(check);
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
      (rst_port_n && $past(rst_port_n, 1) && $past(rst_port_n, 2) && $past(rst_port_n, 3)
        && $past(rst_port_n, 4) && $past(rst_port_n, 5) && $past(rst_port_n, 6)) |-> check;
  endproperty

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check
    slot_credit_no_overflow: assert property (after_reset(
      !(frame_credit[p] && !credit_used[p] && (slot_credits[p] == 2'd3))));
  end

endmodule
