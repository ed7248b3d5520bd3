// Register ring hub of the top, with the top's registers.
module ring_hub (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic to_ring_valid,
  output logic [15:0] to_ring_data,
  input  logic from_ring_valid,
  input  logic [15:0] from_ring_data,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic frame_in_event,
  input  logic frame_out_event,
  input  logic framing_error_event
);

  localparam logic [15:0] ID = 16'h4B46;

  // PORT REGISTERS
  logic in_valid;
  logic [15:0] in_data;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
  end

  // INTAKE
  logic packet_open;                  // header taken, data beat awaited
  logic outstanding;                  // request taken, response's data word not yet on ring_out
  logic accept;
  logic overrun;
  logic header_beat;
  logic data_beat;
  logic in_local;
  logic request_local;
  logic response_sent;
  logic response_shown;
  logic [15:0] request_header;
  logic [15:0] request_data;
  logic [2:0] hop;

  assign accept = in_valid & ~outstanding;
  assign overrun = in_valid & outstanding;
  assign header_beat = accept & ~packet_open;
  assign data_beat = accept & packet_open;
  assign in_local = (in_data[12:11] == 2'b11);
  assign request_local = (request_header[12:11] == 2'b11);

  // A packet is outstanding until its response's data word is on ring_out. The intake judges each
  // beat a cycle after ring_in showed it, so the window closes one cycle after the edge that loads
  // the data word: a beat that came with the response's header is dropped and counted, one that
  // comes with its data word starts the next packet.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      response_shown <= 1'b0;
    end else begin
      response_shown <= response_sent;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      packet_open <= 1'b0;
      outstanding <= 1'b0;
    end else if (header_beat) begin
      packet_open <= 1'b1;
    end else if (data_beat) begin
      packet_open <= 1'b0;
      outstanding <= 1'b1;
    end else if (response_shown) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (header_beat) begin
      request_header <= in_data;
    end
    if (data_beat) begin
      request_data <= in_data;
    end
  end

  // Hops from P0 along the ring P0, P1, P2, P5, P4, P3.
  always_comb begin
    case (in_data[12:10])
      3'd3: hop = 3'd5;
      3'd5: hop = 3'd3;
      default: hop = in_data[12:10];
    endcase
  end

  // TO THE PARTITIONS
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      to_ring_valid <= 1'b0;
      to_ring_data <= '0;
    end else begin
      to_ring_valid <= (header_beat & ~in_local) | (data_beat & ~request_local);
      if (header_beat && !in_local) begin
        to_ring_data <= {in_data[15:13], hop, in_data[9:0]};
      end else if (data_beat && !request_local) begin
        to_ring_data <= in_data;
      end
    end
  end

  // HUB REGISTERS
  logic [15:0] ring_overruns;
  logic local_start;
  logic core_hit;
  logic ring_finish;
  logic [15:0] ring_read_data;

  ring_event_counter #(
    .WIDTH (16)
  ) u_ring_overruns (
    .clk         (clk_ring),
    .rst_n       (rst_ring_n),
    .event_pulse (overrun),
    .count       (ring_overruns)
  );

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      local_start <= 1'b0;
    end else begin
      local_start <= data_beat & request_local;
    end
  end

  assign core_hit = (request_header[9:2] == 8'd0) & (request_header[1:0] != 2'd0);
  assign ring_finish = local_start & ~core_hit;

  always_comb begin
    case (request_header[9:0])
      10'h000: ring_read_data = ID;
      10'h004: ring_read_data = ring_overruns;
      default: ring_read_data = '0;
    endcase
  end

  // CROSSING
  logic bridge_done;
  logic bridge_status;
  logic [15:0] bridge_data;
  logic [1:0] core_address;
  logic [15:0] core_read_data;

  ring_bridge #(
    .ADDRESS_W (2),
    .DATA_W    (16)
  ) u_bridge (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .start           (local_start & core_hit),
    .start_write     (request_header[14]),
    .start_address   (request_header[1:0]),
    .start_data      (request_data),
    .done            (bridge_done),
    .done_status     (bridge_status),
    .done_data       (bridge_data),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .core_access     (),
    .core_write      (),
    .core_address    (core_address),
    .core_write_data (),
    .core_read_data  (core_read_data)
  );

  ring_hub_regs u_regs (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .address             (core_address),
    .read_data           (core_read_data),
    .frame_in_event      (frame_in_event),
    .frame_out_event     (frame_out_event),
    .framing_error_event (framing_error_event)
  );

  // RESPONSE
  logic finish;
  logic finish_status;
  logic [15:0] response_data;
  logic send_data;
  logic return_expect_data;
  logic return_header;
  logic return_data;

  assign finish = ring_finish | bridge_done;
  assign finish_status = bridge_done & bridge_status;
  assign return_header = from_ring_valid & ~return_expect_data;
  assign return_data = from_ring_valid & return_expect_data;
  assign response_sent = return_data | send_data;

  always_ff @(posedge clk_ring) begin
    if (finish) begin
      if (request_header[14]) begin
        response_data <= request_data;
      end else if (bridge_done) begin
        response_data <= bridge_data;
      end else begin
        response_data <= ring_read_data;
      end
    end
  end

  // TO THE PORTS
  // A partition's response gets back the node number that the request carried.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      return_expect_data <= 1'b0;
      send_data <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      if (from_ring_valid) begin
        return_expect_data <= ~return_expect_data;
      end
      send_data <= finish;
      ring_out_valid <= from_ring_valid | finish | send_data;
      if (return_header) begin
        ring_out_data <= {from_ring_data[15:13], request_header[12:10], from_ring_data[9:0]};
      end else if (return_data) begin
        ring_out_data <= from_ring_data;
      end else if (finish) begin
        ring_out_data <= {1'b1, request_header[14], finish_status, request_header[12:0]};
      end else if (send_data) begin
        ring_out_data <= response_data;
      end
    end
  end

endmodule
