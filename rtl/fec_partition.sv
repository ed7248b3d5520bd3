// Decoder partition: transpose store, combiner, list decoder cores, writer, drain and ring node.
module fec_partition
  import fec_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic frame_in_valid,
  input  logic frame_in_sof,
  input  logic [63:0] frame_in_data,
  output logic frame_in_credit,
  output logic result_out_valid,
  output logic result_out_sof,
  output logic [63:0] result_out_data,
  input  logic result_out_credit,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // BOUNDARY REGISTERS
  logic rst_core_q;
  logic rst_ring_q;
  logic frame_in_valid_q;
  logic frame_in_sof_q;
  logic [63:0] frame_in_data_q;
  logic result_out_credit_q;
  logic ring_in_valid_q;
  logic [15:0] ring_in_data_q;

  // RECEIVE
  logic free_valid;
  logic [1:0] free_slot;
  logic frame_start;
  logic frame_end;
  logic [1:0] frame_slot;
  logic rx_write;
  logic [1:0] rx_slot;
  logic [7:0] rx_address;
  logic [63:0] rx_data;

  // COMBINER
  logic pass_valid;
  logic [1:0] pass_slot;
  logic [2:0] pass_h;
  logic [ALPHA_W-1:0] pass_alpha;
  logic [BETA_W-1:0] pass_beta;
  logic pass_take;
  logic combiner_read;
  logic combiner_read_x;
  logic [1:0] combiner_slot;
  logic [7:0] combiner_address;
  logic [63:0] combiner_c_data;
  logic [63:0] combiner_x_data;

  // CORES
  logic [CORES-1:0] in_take;
  logic [CORES-1:0] in_valid;
  logic [CORES-1:0][N*LLR_W-1:0] in_llr;
  logic [BETA_W-1:0] in_beta;
  logic in_hard;
  logic [CORES-1:0][TAG_W-1:0] in_tag;
  logic [CORES-1:0] out_valid;
  logic [CORES-1:0][1:0] out_quarter;
  logic [CORES-1:0][16*SYM_W-1:0] out_sym;
  logic [CORES-1:0][TAG_W-1:0] out_tag;

  // WRITER
  logic writer_write;
  logic [1:0] writer_slot;
  logic [7:0] writer_address;
  logic [63:0] writer_data;
  logic group_written;
  logic [1:0] group_written_slot;

  // DRAIN
  logic drain_valid;
  logic [1:0] drain_slot;
  logic drain_done;
  logic drain_read;
  logic [1:0] drain_read_slot;
  logic [7:0] drain_address;
  logic [63:0] drain_data;
  logic send_valid;
  logic send_sof;
  logic [63:0] send_data;

  // CONTROL AND RING
  logic [8*ALPHA_W-1:0] alpha;
  logic [8*BETA_W-1:0] beta;
  logic credit_pulse;
  logic frame_in_event;
  logic frame_out_event;
  logic [5:0] slot_state;

  // PORT REGISTERS, CORE CLOCK
  // The reset flops themselves have no reset: they are the last stage of the top's reset pipeline.
  always_ff @(posedge clk_core) begin
    rst_core_q <= rst_core_n;
    frame_in_sof_q <= frame_in_sof;
    frame_in_data_q <= frame_in_data;
    result_out_sof <= send_sof;
    result_out_data <= send_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_q) begin
      frame_in_valid_q <= 1'b0;
      result_out_credit_q <= 1'b0;
      frame_in_credit <= 1'b0;
      result_out_valid <= 1'b0;
    end else begin
      frame_in_valid_q <= frame_in_valid;
      result_out_credit_q <= result_out_credit;
      frame_in_credit <= credit_pulse;
      result_out_valid <= send_valid;
    end
  end

  // PORT REGISTERS, RING CLOCK
  always_ff @(posedge clk_ring) begin
    rst_ring_q <= rst_ring_n;
    ring_in_data_q <= ring_in_data;
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_q) begin
      ring_in_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
    end
  end

  // Scan chains are stitched in the layout.
  assign scan_out = 9'd0;

  // UNITS
  part_receive u_receive (
    .clk           (clk_core),
    .rst_n         (rst_core_q),
    .beat_valid    (frame_in_valid_q),
    .beat_sof      (frame_in_sof_q),
    .beat_data     (frame_in_data_q),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .frame_slot    (frame_slot),
    .write         (rx_write),
    .write_slot    (rx_slot),
    .write_address (rx_address),
    .write_data    (rx_data)
  );

  part_store u_store (
    .clk              (clk_core),
    .rx_write         (rx_write),
    .rx_slot          (rx_slot),
    .rx_address       (rx_address),
    .rx_data          (rx_data),
    .combiner_read    (combiner_read),
    .combiner_read_x  (combiner_read_x),
    .combiner_slot    (combiner_slot),
    .combiner_address (combiner_address),
    .combiner_c_data  (combiner_c_data),
    .combiner_x_data  (combiner_x_data),
    .writer_write     (writer_write),
    .writer_slot      (writer_slot),
    .writer_address   (writer_address),
    .writer_data      (writer_data),
    .drain_read       (drain_read),
    .drain_slot       (drain_read_slot),
    .drain_address    (drain_address),
    .drain_data       (drain_data)
  );

  part_combiner u_combiner (
    .clk          (clk_core),
    .rst_n        (rst_core_q),
    .scan_en      (scan_en),
    .pass_valid   (pass_valid),
    .pass_slot    (pass_slot),
    .pass_h       (pass_h),
    .pass_alpha   (pass_alpha),
    .pass_beta    (pass_beta),
    .pass_take    (pass_take),
    .writer_write (writer_write),
    .writer_slot  (writer_slot),
    .read         (combiner_read),
    .read_x       (combiner_read_x),
    .read_slot    (combiner_slot),
    .read_address (combiner_address),
    .c_data       (combiner_c_data),
    .x_data       (combiner_x_data),
    .in_take      (in_take),
    .in_valid     (in_valid),
    .in_llr       (in_llr),
    .in_beta      (in_beta),
    .in_hard      (in_hard),
    .in_tag       (in_tag)
  );

  for (genvar c = 0; c < CORES; c++) begin : g_core
    fec_core u_core (
      .clk         (clk_core),
      .rst_n       (rst_core_q),
      .scan_en     (scan_en),
      .in_take     (in_take[c]),
      .in_valid    (in_valid[c]),
      .in_llr      (in_llr[c]),
      .in_beta     (in_beta),
      .in_hard     (in_hard),
      .in_tag      (in_tag[c]),
      .out_valid   (out_valid[c]),
      .out_quarter (out_quarter[c]),
      .out_sym     (out_sym[c]),
      .out_tag     (out_tag[c])
    );
  end

  part_writer u_writer (
    .clk                (clk_core),
    .rst_n              (rst_core_q),
    .scan_en            (scan_en),
    .out_valid          (out_valid),
    .out_quarter        (out_quarter),
    .out_sym            (out_sym),
    .out_tag            (out_tag),
    .write              (writer_write),
    .write_slot         (writer_slot),
    .write_address      (writer_address),
    .write_data         (writer_data),
    .group_written      (group_written),
    .group_written_slot (group_written_slot)
  );

  part_drain u_drain (
    .clk          (clk_core),
    .rst_n        (rst_core_q),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid),
    .drain_slot   (drain_slot),
    .drain_done   (drain_done),
    .read         (drain_read),
    .read_slot    (drain_read_slot),
    .read_address (drain_address),
    .read_data    (drain_data),
    .credit       (result_out_credit_q),
    .send_valid   (send_valid),
    .send_sof     (send_sof),
    .send_data    (send_data)
  );

  part_control u_control (
    .clk                (clk_core),
    .rst_n              (rst_core_q),
    .scan_en            (scan_en),
    .alpha              (alpha),
    .beta               (beta),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .frame_slot         (frame_slot),
    .pass_valid         (pass_valid),
    .pass_slot          (pass_slot),
    .pass_h             (pass_h),
    .pass_alpha         (pass_alpha),
    .pass_beta          (pass_beta),
    .pass_take          (pass_take),
    .group_written      (group_written),
    .group_written_slot (group_written_slot),
    .drain_valid        (drain_valid),
    .drain_slot         (drain_slot),
    .drain_done         (drain_done),
    .frame_in_credit    (credit_pulse),
    .frame_in_event     (frame_in_event),
    .frame_out_event    (frame_out_event),
    .slot_state         (slot_state)
  );

  ring_node u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_q),
    .ring_in_valid   (ring_in_valid_q),
    .ring_in_data    (ring_in_data_q),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_q),
    .scan_en         (scan_en),
    .alpha           (alpha),
    .beta            (beta),
    .frame_in_event  (frame_in_event),
    .frame_out_event (frame_out_event),
    .slot_state      (slot_state)
  );

endmodule
