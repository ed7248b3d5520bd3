// Four-phase request and acknowledge crossing from the ring clock to the core clock.
module ring_bridge #(
  parameter int ADDRESS_W = 5,
  parameter int DATA_W = 16
) (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic start,                          // one-cycle pulse
  input  logic start_write,                    // start_* held by the caller until done
  input  logic [ADDRESS_W-1:0] start_address,
  input  logic [DATA_W-1:0] start_data,
  output logic done,                           // one-cycle pulse
  output logic done_status,                    // 1: core side in reset, access not made
  output logic [DATA_W-1:0] done_data,         // read value, 0 with status 1

  input  logic clk_core,
  input  logic rst_core_n,
  output logic core_access,                    // one-cycle pulse in clk_core
  output logic core_write,
  output logic [ADDRESS_W-1:0] core_address,
  output logic [DATA_W-1:0] core_write_data,
  input  logic [DATA_W-1:0] core_read_data
);

  // CROSSING FLOPS
  logic request;                               // clk_ring
  logic request_write;                         // clk_ring, qualified by request
  logic [ADDRESS_W-1:0] request_address;
  logic [DATA_W-1:0] request_data;
  logic acknowledge;                           // clk_core
  logic core_in_reset;                         // clk_core
  logic [DATA_W-1:0] acknowledge_data;         // clk_core, qualified by acknowledge

  // RING SIDE
  logic acknowledge_ring;
  logic core_in_reset_ring;
  logic pending;
  logic [1:0] request_age;
  logic waiting;
  logic launch;
  logic finish_normal;
  logic finish_reset;

  // Neither chain is reset: a reset chain would show a false low of the
  // other side's level and let a new request start under a live acknowledge.
  synchronizer #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  synchronizer #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_in_reset_ring)
  );

  // An in-reset indication seen during a request counts only once it was
  // sampled a full ring cycle after the request rose. An earlier sample may
  // belong to a core reset that ended before the core side saw the request,
  // and that request is then taken.
  assign waiting = start | pending;
  assign launch = waiting & ~request & ~core_in_reset_ring & ~acknowledge_ring;
  assign finish_reset = core_in_reset_ring & ((request & request_age[1]) | (waiting & ~request));
  assign finish_normal = request & acknowledge_ring & ~finish_reset;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request_age <= 2'b00;
    end else begin
      request_age <= {request_age[0], request} & {2{request}};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      done <= 1'b0;
      done_status <= 1'b0;
      done_data <= '0;
    end else begin
      done <= finish_reset | finish_normal;
      if (finish_reset) begin
        request <= 1'b0;
        pending <= 1'b0;
        done_status <= 1'b1;
        done_data <= '0;
      end else if (finish_normal) begin
        request <= 1'b0;
        done_status <= 1'b0;
        done_data <= acknowledge_data;
      end else if (launch) begin
        request <= 1'b1;
        pending <= 1'b0;
      end else if (waiting) begin
        pending <= 1'b1;
      end
    end
  end

  // Loaded only while request and the synchronized acknowledge are both low,
  // so they are stable whenever the core side can sample them. No reset, so
  // a ring reset cannot change them under a request that the core side has
  // not yet seen fall.
  always_ff @(posedge clk_ring) begin
    if (launch) begin
      request_write <= start_write;
      request_address <= start_address;
      request_data <= start_data;
    end
  end

  // CORE SIDE
  logic request_core;
  logic ring_running_core;
  logic request_seen;

  // Not reset: during a core reset it must go on tracking the request, which
  // the core side has to see low before it takes another one.
  synchronizer #(
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  synchronizer #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_running_core)
  );

  assign request_seen = request_core & ring_running_core;
  assign core_access = rst_core_n & ~core_in_reset & request_seen & ~acknowledge;
  assign core_write = request_write;
  assign core_address = request_address;
  assign core_write_data = request_data;

  // After a core reset the in-reset indication stays up until the request
  // has been seen low. A request raised before or during the reset is then
  // answered by the ring side with status 1 and never replayed.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
      core_in_reset <= 1'b1;
    end else if (core_in_reset) begin
      if (!request_seen) begin
        core_in_reset <= 1'b0;
      end
    end else begin
      acknowledge <= request_seen;
    end
  end

  // No reset: the ring side may still be reading it when a core reset drops
  // the acknowledge.
  always_ff @(posedge clk_core) begin
    if (core_access) begin
      acknowledge_data <= core_read_data;
    end
  end

endmodule
