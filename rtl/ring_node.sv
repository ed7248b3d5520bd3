// Register ring node of a partition, with its core-domain registers.
module ring_node (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  output logic [8*fec_pkg::ALPHA_W-1:0] alpha,
  output logic [8*fec_pkg::BETA_W-1:0] beta,
  input  logic frame_in_event,
  input  logic frame_out_event,
  input  logic [5:0] slot_state
);

  localparam logic [9:0] LAST_ADDRESS = 10'h012;

  // PACKET PARSE
  logic expect_data;                  // the next beat is a data beat
  logic taken;                        // the open packet is addressed to this node
  logic in_request;
  logic take_header;
  logic take_data;
  logic forward;
  logic [15:0] forward_beat;

  assign in_request = ~ring_in_data[15];
  assign take_header = ring_in_valid & ~expect_data & in_request & (ring_in_data[12:10] == 3'd0);
  assign take_data = ring_in_valid & expect_data & taken;
  assign forward = ring_in_valid & ~take_header & ~take_data;

  always_comb begin
    forward_beat = ring_in_data;
    if (!expect_data && in_request) begin
      forward_beat[12:10] = ring_in_data[12:10] - 3'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      expect_data <= 1'b0;
      taken <= 1'b0;
    end else if (ring_in_valid) begin
      expect_data <= ~expect_data;
      taken <= take_header;
    end
  end

  // TAKEN REQUEST
  logic [15:0] held_header;
  logic [15:0] held_data;
  logic held_write;
  logic core_start;
  logic local_done;

  assign held_write = held_header[14];

  always_ff @(posedge clk_ring) begin
    if (take_header) begin
      held_header <= ring_in_data;
    end
    if (take_data) begin
      held_data <= ring_in_data;
    end
  end

  // Addresses above SLOT_STATE are answered here with status 0, even while
  // the core side is in reset.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      core_start <= 1'b0;
      local_done <= 1'b0;
    end else begin
      core_start <= take_data & (held_header[9:0] <= LAST_ADDRESS);
      local_done <= take_data & (held_header[9:0] > LAST_ADDRESS);
    end
  end

  // CROSSING
  logic bridge_done;
  logic bridge_status;
  logic [15:0] bridge_data;
  logic core_access;
  logic core_write;
  logic [4:0] core_address;
  logic [15:0] core_write_data;
  logic [15:0] core_read_data;

  ring_bridge #(
    .ADDRESS_W (5),
    .DATA_W    (16)
  ) u_bridge (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .start           (core_start),
    .start_write     (held_write),
    .start_address   (held_header[4:0]),
    .start_data      (held_data),
    .done            (bridge_done),
    .done_status     (bridge_status),
    .done_data       (bridge_data),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .core_access     (core_access),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_read_data  (core_read_data)
  );

  ring_part_regs u_regs (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .access          (core_access),
    .write           (core_write),
    .address         (core_address),
    .write_data      (core_write_data),
    .read_data       (core_read_data),
    .alpha           (alpha),
    .beta            (beta),
    .frame_in_event  (frame_in_event),
    .frame_out_event (frame_out_event),
    .slot_state      (slot_state)
  );

  // RESPONSE
  logic finish;
  logic finish_status;
  logic [15:0] response_header;
  logic [15:0] response_data;
  logic send_data;

  assign finish = bridge_done | local_done;
  assign finish_status = bridge_done & bridge_status;
  assign response_header = {1'b1, held_write, finish_status, held_header[12:0]};

  always_ff @(posedge clk_ring) begin
    if (finish) begin
      if (held_write) begin
        response_data <= held_data;
      end else if (bridge_done) begin
        response_data <= bridge_data;
      end else begin
        response_data <= '0;
      end
    end
  end

  // OUTPUT
  // A forwarded beat and this node's own response never meet, because the
  // hub lets only one packet into the ring at a time.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      send_data <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      send_data <= finish;
      ring_out_valid <= forward | finish | send_data;
      if (forward) begin
        ring_out_data <= forward_beat;
      end else if (finish) begin
        ring_out_data <= response_header;
      end else if (send_data) begin
        ring_out_data <= response_data;
      end
    end
  end

endmodule
