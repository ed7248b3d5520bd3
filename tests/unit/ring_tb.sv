// Self-checking testbench of the register ring with the hub and six nodes.
module ring_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int NODES = 6;
  localparam real CORE_HALF = 434.8;
  localparam real RING_HALF = 10000.0;
  localparam real RING_PHASE = 7313.7;
  localparam int LATENCY_LIMIT = 64;
  localparam int HANG_LIMIT = 400;
  localparam int RANDOM_ACCESSES = 600;
  localparam int PART_AT [NODES] = '{0, 1, 2, 5, 4, 3};
  localparam logic [3:0] ALPHA_DEFAULT [8] = '{4'd0, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8};
  localparam logic [2:0] BETA_DEFAULT [8] = '{3'd2, 3'd3, 3'd4, 3'd4, 3'd5, 3'd6, 3'd7, 3'd7};
  localparam logic [15:0] HUB_ID = 16'h4B46;
  localparam int HUB = 6;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  // The ring clock starts at an unrelated phase, and 20 ns is not a whole
  // number of core periods, so the phase between the clocks drifts.
  initial begin
    clk_ring = 1'b0;
    #(RING_PHASE);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // DESIGN
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic hub_frame_in;
  logic hub_frame_out;
  logic hub_framing_error;
  logic [NODES-1:0] node_frame_in;
  logic [NODES-1:0] node_frame_out;
  logic [5:0] slot_state [NODES];
  logic [31:0] alpha_port [NODES];
  logic [23:0] beta_port [NODES];

  // Link k feeds ring position k, and link NODES returns to the hub.
  logic link_source_valid [NODES+1];
  logic [15:0] link_source_data [NODES+1];
  logic link_middle_valid [NODES+1];
  logic [15:0] link_middle_data [NODES+1];
  logic link_valid [NODES+1];
  logic [15:0] link_data [NODES+1];

  logic probe_take [NODES+1];
  logic probe_request [NODES+1];
  logic probe_acknowledge [NODES+1];

  ring_hub u_hub (
    .clk_ring            (clk_ring),
    .rst_ring_n          (rst_ring_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .to_ring_valid       (link_source_valid[0]),
    .to_ring_data        (link_source_data[0]),
    .from_ring_valid     (link_valid[NODES]),
    .from_ring_data      (link_data[NODES]),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .frame_in_event      (hub_frame_in),
    .frame_out_event     (hub_frame_out),
    .framing_error_event (hub_framing_error)
  );

  assign probe_take[HUB] = u_hub.data_beat & u_hub.request_local;
  assign probe_request[HUB] = u_hub.u_bridge.request;
  assign probe_acknowledge[HUB] = u_hub.u_bridge.acknowledge;

  for (genvar k = 0; k < NODES; k++) begin : u_ring
    localparam int P = PART_AT[k];

    ring_node u_node (
      .clk_ring        (clk_ring),
      .rst_ring_n      (rst_ring_n),
      .ring_in_valid   (link_valid[k]),
      .ring_in_data    (link_data[k]),
      .ring_out_valid  (link_source_valid[k+1]),
      .ring_out_data   (link_source_data[k+1]),
      .clk_core        (clk_core),
      .rst_core_n      (rst_core_n),
      .scan_en         (scan_en),
      .alpha           (alpha_port[P]),
      .beta            (beta_port[P]),
      .frame_in_event  (node_frame_in[P]),
      .frame_out_event (node_frame_out[P]),
      .slot_state      (slot_state[P])
    );

    assign probe_take[P] = u_node.take_data;
    assign probe_request[P] = u_node.u_bridge.request;
    assign probe_acknowledge[P] = u_node.u_bridge.acknowledge;
  end

  // Two registers on every link, as across a partition boundary in the block.
  for (genvar k = 0; k <= NODES; k++) begin : u_link
    always_ff @(posedge clk_ring) begin
      if (!rst_ring_n) begin
        link_middle_valid[k] <= 1'b0;
        link_valid[k] <= 1'b0;
        link_middle_data[k] <= '0;
        link_data[k] <= '0;
      end else begin
        link_middle_valid[k] <= link_source_valid[k];
        link_valid[k] <= link_middle_valid[k];
        link_middle_data[k] <= link_source_data[k];
        link_data[k] <= link_middle_data[k];
      end
    end
  end

  // BOOKKEEPING
  int errors = 0;
  int accesses = 0;
  int max_latency = 0;
  int ring_cycle = 0;
  logic ring_reset_seen = 1'b0;
  logic [15:0] out_beats [$];
  int out_edges [$];

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_seen <= !rst_ring_n;
    if (ring_out_valid === 1'b1) begin
      out_beats.push_back(ring_out_data);
      out_edges.push_back(ring_cycle);
      if (ring_reset_seen) begin
        fail("ring_out_valid high during a ring reset");
      end
    end
  end

  // MODEL OF THE REGISTERS
  logic [3:0] alpha_model [NODES][8];
  logic [2:0] beta_model [NODES][8];
  logic [15:0] frames_in_model [NODES+1];
  logic [15:0] frames_out_model [NODES+1];
  logic [15:0] framing_errors_model;
  logic [15:0] overruns_model;

  function automatic void model_core_reset();
    for (int p = 0; p < NODES; p++) begin
      for (int h = 0; h < 8; h++) begin
        alpha_model[p][h] = ALPHA_DEFAULT[h];
        beta_model[p][h] = BETA_DEFAULT[h];
      end
    end
    for (int p = 0; p <= NODES; p++) begin
      frames_in_model[p] = '0;
      frames_out_model[p] = '0;
    end
    framing_errors_model = '0;
  endfunction

  function automatic logic [15:0] expected_value(input int node, input logic [9:0] address);
    if (node >= HUB) begin
      case (address)
        10'h000: return HUB_ID;
        10'h001: return frames_in_model[HUB];
        10'h002: return frames_out_model[HUB];
        10'h003: return framing_errors_model;
        10'h004: return overruns_model;
        default: return '0;
      endcase
    end
    if (address < 10'h008) begin
      return {12'd0, alpha_model[node][address[2:0]]};
    end
    if (address < 10'h010) begin
      return {13'd0, beta_model[node][address[2:0]]};
    end
    case (address)
      10'h010: return frames_in_model[node];
      10'h011: return frames_out_model[node];
      10'h012: return {10'd0, slot_state[node]};
      default: return '0;
    endcase
  endfunction

  function automatic bit is_counter(input int node, input logic [9:0] address);
    if (node >= HUB) begin
      return address >= 10'h001 && address <= 10'h003;
    end
    return address == 10'h010 || address == 10'h011;
  endfunction

  function automatic bit in_core_domain(input int node, input logic [9:0] address);
    if (node >= HUB) begin
      return address >= 10'h001 && address <= 10'h003;
    end
    return address <= 10'h012;
  endfunction

  function automatic void model_write(input int node, input logic [9:0] address, input logic [15:0] data);
    if (node < HUB && address < 10'h008) begin
      alpha_model[node][address[2:0]] = data[3:0];
    end else if (node < HUB && address < 10'h010) begin
      beta_model[node][address[2:0]] = data[2:0];
    end
  endfunction

  // RING TRANSFERS
  // Stimulus changes 1 ps after a clock edge, so the design samples it at
  // the next edge and the bench reads the design's flops after they settle.
  task automatic ring_edge();
    @(posedge clk_ring);
    #1;
  endtask

  task automatic core_edge();
    @(posedge clk_core);
    #1;
  endtask

  task automatic send_beat(input logic [15:0] beat, output int edge_index);
    ring_in_valid = 1'b1;
    ring_in_data = beat;
    ring_edge();
    edge_index = ring_cycle - 1;
    ring_in_valid = 1'b0;
  endtask

  task automatic idle_ring(input int cycles);
    repeat (cycles) ring_edge();
  endtask

  task automatic flush_beats();
    out_beats.delete();
    out_edges.delete();
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    idle_ring(cycles);
    if (out_beats.size() != 0) begin
      fail($sformatf("%0d unexpected beats on ring_out after %s", out_beats.size(), what));
    end
    flush_beats();
  endtask

  // Waits for a response to a request whose last beat was sampled at
  // last_edge, and checks its header and latency.
  task automatic collect_response(input int node, input bit write, input logic [9:0] address,
                                  input logic [15:0] data, input int last_edge,
                                  output bit status, output logic [15:0] value, output bit answered);
    logic [15:0] header;
    int first_edge;
    int waited;
    int latency;

    waited = 0;
    while (out_beats.size() < 2 && waited < HANG_LIMIT) begin
      ring_edge();
      waited++;
    end
    answered = (out_beats.size() >= 2);
    status = 1'b0;
    value = '0;
    if (!answered) begin
      fail($sformatf("no response from node %0d address 0x%03h", node, address));
      flush_beats();
      return;
    end
    header = out_beats.pop_front();
    first_edge = out_edges.pop_front();
    value = out_beats.pop_front();
    void'(out_edges.pop_front());
    latency = first_edge - last_edge;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("response latency %0d cycles from node %0d", latency, node));
    end
    if (header[15:14] != {1'b1, write} || header[12:10] != node[2:0] || header[9:0] != address) begin
      fail($sformatf("response header 0x%04h to request node %0d write %0d address 0x%03h",
                     header, node, write, address));
    end
    status = header[13];
    if (write && value != data) begin
      fail($sformatf("write response data 0x%04h, written 0x%04h", value, data));
    end
    if (status && !write && value != '0) begin
      fail($sformatf("read with status 1 returned 0x%04h", value));
    end
    accesses++;
  endtask

  task automatic ring_access(input int node, input bit write, input logic [9:0] address,
                             input logic [15:0] data, input int gap,
                             output bit status, output logic [15:0] value, output bit answered);
    int last_edge;

    if (out_beats.size() != 0) begin
      fail($sformatf("%0d stray beats on ring_out", out_beats.size()));
      flush_beats();
    end
    send_beat({1'b0, write, 1'b0, node[2:0], address}, last_edge);
    idle_ring(gap);
    send_beat(data, last_edge);
    collect_response(node, write, address, data, last_edge, status, value, answered);
  endtask

  task automatic check_read(input int node, input logic [9:0] address);
    bit status;
    bit answered;
    logic [15:0] value;
    logic [15:0] expected;

    ring_access(node, 1'b0, address, 16'hDEAD, $urandom_range(0, 2), status, value, answered);
    expected = expected_value(node, address);
    if (answered && (status || value != expected)) begin
      fail($sformatf("read node %0d address 0x%03h: status %0d value 0x%04h, expected 0x%04h",
                     node, address, status, value, expected));
    end
  endtask

  task automatic do_write(input int node, input logic [9:0] address, input logic [15:0] data);
    bit status;
    bit answered;
    logic [15:0] value;

    ring_access(node, 1'b1, address, data, $urandom_range(0, 2), status, value, answered);
    if (answered && status) begin
      fail($sformatf("write node %0d address 0x%03h answered with status 1", node, address));
    end
    model_write(node, address, data);
  endtask

  task automatic check_all_registers();
    for (int p = 0; p < NODES; p++) begin
      for (int a = 0; a <= 'h12; a++) begin
        check_read(p, 10'(a));
      end
      check_read(p, 10'h013);
    end
    for (int a = 0; a <= 5; a++) begin
      check_read(HUB, 10'(a));
    end
    check_read(7, 10'h000);
  endtask

  task automatic check_ports();
    for (int p = 0; p < NODES; p++) begin
      for (int h = 0; h < 8; h++) begin
        if (alpha_port[p][4*h +: 4] !== alpha_model[p][h] || beta_port[p][3*h +: 3] !== beta_model[p][h]) begin
          fail($sformatf("weight ports of P%0d half-iteration %0d: alpha %0d beta %0d, expected %0d %0d",
                         p, h, alpha_port[p][4*h +: 4], beta_port[p][3*h +: 3],
                         alpha_model[p][h], beta_model[p][h]));
        end
      end
    end
  endtask

  // EVENTS
  task automatic pulse_node(input int node, input bit frame_out);
    core_edge();
    if (frame_out) begin
      node_frame_out[node] = 1'b1;
      frames_out_model[node]++;
    end else begin
      node_frame_in[node] = 1'b1;
      frames_in_model[node]++;
    end
    core_edge();
    node_frame_out[node] = 1'b0;
    node_frame_in[node] = 1'b0;
  endtask

  task automatic pulse_hub(input int kind);
    core_edge();
    case (kind)
      0: begin
        hub_frame_in = 1'b1;
        frames_in_model[HUB]++;
      end
      1: begin
        hub_frame_out = 1'b1;
        frames_out_model[HUB]++;
      end
      default: begin
        hub_framing_error = 1'b1;
        framing_errors_model++;
      end
    endcase
    core_edge();
    hub_frame_in = 1'b0;
    hub_frame_out = 1'b0;
    hub_framing_error = 1'b0;
  endtask

  // Random events in the background; counter reads then accept any value
  // between the counts before the request and after the response.
  bit background = 1'b0;

  initial begin
    forever begin
      core_edge();
      if (background) begin
        node_frame_in = '0;
        node_frame_out = '0;
        hub_frame_in = 1'b0;
        hub_frame_out = 1'b0;
        hub_framing_error = 1'b0;
      end
      if (background && $urandom_range(0, 47) == 0) begin
        automatic int pick = $urandom_range(0, 2 * NODES + 2);
        if (pick < NODES) begin
          node_frame_in[pick] = 1'b1;
          frames_in_model[pick]++;
        end else if (pick < 2 * NODES) begin
          node_frame_out[pick - NODES] = 1'b1;
          frames_out_model[pick - NODES]++;
        end else if (pick == 2 * NODES) begin
          hub_frame_in = 1'b1;
          frames_in_model[HUB]++;
        end else if (pick == 2 * NODES + 1) begin
          hub_frame_out = 1'b1;
          frames_out_model[HUB]++;
        end else begin
          hub_framing_error = 1'b1;
          framing_errors_model++;
        end
      end
    end
  end

  // RESETS
  task automatic core_reset_cycles(input int cycles);
    core_edge();
    rst_core_n = 1'b0;
    repeat (cycles) core_edge();
    rst_core_n = 1'b1;
    model_core_reset();
  endtask

  task automatic ring_reset_cycles(input int cycles);
    rst_ring_n = 1'b0;
    idle_ring(cycles);
    rst_ring_n = 1'b1;
    overruns_model = '0;
  endtask

  // Counts how often ALPHA[watch_index] of one node turns to watch_value,
  // before and after the release of a core reset.
  int outcome_status_one = 0;
  int outcome_status_zero = 0;
  int outcome_made_before = 0;
  int outcome_made_after = 0;

  bit watch_enable = 1'b0;
  bit watch_released = 1'b0;
  int watch_node = 0;
  int watch_index = 0;
  logic [3:0] watch_value = '0;
  logic [3:0] watch_last = '0;
  int watch_before = 0;
  int watch_after = 0;

  always @(posedge clk_core) begin
    if (watch_enable) begin
      if (alpha_port[watch_node][4*watch_index +: 4] == watch_value && watch_last != watch_value) begin
        if (watch_released) begin
          watch_after++;
        end else begin
          watch_before++;
        end
      end
      watch_last = alpha_port[watch_node][4*watch_index +: 4];
    end
  end

  // Core reset of cycles clk_core cycles, started offset ps after the request
  // rises (or after the acknowledge rises) for one access to a partition's
  // ALPHA[5] or to the hub's FRAMES_IN.
  task automatic reset_in_access(input int node, input bit write, input bit on_acknowledge,
                                 input real offset, input int cycles);
    localparam int INDEX = 5;
    localparam logic [3:0] OLD_VALUE = 4'd11;
    localparam logic [3:0] NEW_VALUE = 4'd13;
    logic [9:0] address;
    logic [15:0] old_read;
    logic [15:0] value;
    logic [15:0] readback;
    bit status;
    bit readback_status;
    bit answered;

    if (node < HUB) begin
      address = 10'(INDEX);
      do_write(node, address, {12'd0, OLD_VALUE});
    end else begin
      address = 10'h001;
      pulse_hub(0);
      pulse_hub(0);
      idle_ring(1);
    end
    old_read = expected_value(node, address);
    watch_node = (node < HUB) ? node : 0;
    watch_index = INDEX;
    watch_value = NEW_VALUE;
    watch_last = alpha_port[watch_node][4*INDEX +: 4];
    watch_before = 0;
    watch_after = 0;
    watch_released = 1'b0;
    watch_enable = (node < HUB);

    fork
      ring_access(node, write, address, {12'd0, NEW_VALUE}, 0, status, value, answered);
      begin
        if (on_acknowledge) begin
          do core_edge(); while (probe_acknowledge[node] !== 1'b1);
          #(offset + 1.0);
        end else begin
          do ring_edge(); while (probe_take[node] !== 1'b1);
          #(4.0 * RING_HALF - 1.0 + offset);
        end
        core_edge();
        rst_core_n = 1'b0;
        repeat (cycles) core_edge();
        rst_core_n = 1'b1;
        watch_released = 1'b1;
        model_core_reset();
      end
    join

    idle_ring(4);
    watch_enable = 1'b0;
    if (!answered) begin
      return;
    end
    if (status) begin
      outcome_status_one++;
    end else begin
      outcome_status_zero++;
    end
    if (write && watch_before != 0) begin
      outcome_made_before++;
    end
    if (write && watch_after != 0) begin
      outcome_made_after++;
    end
    if (node < HUB && write) begin
      if (watch_before + watch_after > 1) begin
        fail($sformatf("write to P%0d made %0d times across a core reset", node, watch_before + watch_after));
      end
      if (!status && watch_before + watch_after == 0) begin
        fail($sformatf("write to P%0d answered with status 0 but not made", node));
      end
      if (status && watch_after != 0) begin
        fail($sformatf("write to P%0d answered with status 1 but made after the reset", node));
      end
      if (watch_after != 0) begin
        alpha_model[node][INDEX] = NEW_VALUE;
      end
    end else if (!write && !status && value != old_read && value != expected_value(node, address)) begin
      fail($sformatf("read of node %0d across a core reset returned 0x%04h", node, value));
    end

    ring_access(node, 1'b0, address, '0, 0, readback_status, readback, answered);
    if (answered && (readback_status || readback != expected_value(node, address))) begin
      fail($sformatf("read-back of node %0d after a core reset: status %0d value 0x%04h, expected 0x%04h",
                     node, readback_status, readback, expected_value(node, address)));
    end
  endtask

  // EXTRA BEAT WHILE A RESPONSE LEAVES
  // One request, then one extra beat on ring_in, after a ring reset that clears RING_OVERRUNS.
  // mode > 0: the extra beat is sampled mode edges after the request's last beat, if that edge comes
  //           before the one at which ring_out shows the response's header (placed is 0 otherwise);
  // mode 0:   it is sampled at the edge at which ring_out shows the response's header;
  // mode -1:  it is sampled at the edge at which ring_out shows the response's data word.
  // Up to the header's edge the extra beat is dropped and counted; with the data word it starts the
  // next packet. Each case ends with a read of RING_OVERRUNS and of P0 ALPHA[1].
  localparam logic [15:0] EXTRA_BEAT = 16'h4001;      // header of a write request to P0 ALPHA[1]
  localparam logic [15:0] EXTRA_DATA = 16'h0002;      // its data word, when it starts a packet
  int extra_dropped = 0;
  int extra_taken = 0;

  task automatic extra_beat_access(input logic [15:0] header, input logic [15:0] data,
                                   input int mode, output bit placed);
    int node;
    bit write;
    bit response_type;
    logic [9:0] address;
    int last_edge;
    int extra_edge;
    int k;
    bit header_next;
    bit data_next;
    bit status;
    bit answered;
    logic [15:0] value;
    logic [15:0] expected;

    ring_reset_cycles(3);
    idle_ring(2);
    if (out_beats.size() != 0) begin
      fail($sformatf("%0d stray beats on ring_out before an extra-beat case", out_beats.size()));
    end
    flush_beats();
    node = int'(header[12:10]);
    write = header[14];
    response_type = header[15];
    address = header[9:0];
    if (response_type && node < HUB) begin
      expected = data;                                 // comes back unchanged, no access made
    end else if (write) begin
      expected = data;
    end else begin
      expected = expected_value(node, address);
    end

    send_beat(header, last_edge);
    send_beat(data, last_edge);
    placed = 1'b0;
    k = 1;
    // Each pass stands just after edge last_edge + k - 1: ring_out holds what the next edge shows.
    while (out_beats.size() < 2) begin
      header_next = (ring_out_valid === 1'b1) && (out_beats.size() == 0);
      data_next = (out_beats.size() == 1);
      if ((mode > 0 && k == mode && !header_next) || (mode == 0 && header_next) ||
          (mode < 0 && data_next)) begin
        send_beat(EXTRA_BEAT, extra_edge);
        placed = 1'b1;
        break;
      end
      if (mode > 0 && (k >= mode || header_next)) begin
        break;
      end
      ring_edge();
      k++;
    end

    collect_response(node, write, address, data, last_edge, status, value, answered);
    if (answered && (status || value != expected)) begin
      fail($sformatf("request 0x%04h 0x%04h with an extra beat (mode %0d): status %0d value 0x%04h, expected 0x%04h",
                     header, data, mode, status, value, expected));
    end
    if (answered && write && !response_type) begin
      model_write(node, address, data);
    end
    if (placed && mode < 0) begin
      // The extra beat is the next packet's header.
      send_beat(EXTRA_DATA, last_edge);
      collect_response(0, 1'b1, 10'h001, EXTRA_DATA, last_edge, status, value, answered);
      if (answered && status) begin
        fail("write started by a beat with a response's data word answered with status 1");
      end
      model_write(0, 10'h001, EXTRA_DATA);
      extra_taken++;
    end else if (placed) begin
      overruns_model = overruns_model + 16'd1;
      extra_dropped++;
    end
    check_read(HUB, 10'h004);
    check_read(0, 10'h001);
  endtask

  // Every cycle from the request's last beat through the response's data word, for one request.
  task automatic extra_beat_sweep(input logic [15:0] header, input logic [15:0] data);
    bit placed;
    int cycles_before;

    cycles_before = 0;
    for (int n = 1; n <= LATENCY_LIMIT + 2; n++) begin
      extra_beat_access(header, data, n, placed);
      if (!placed) begin
        break;
      end
      cycles_before++;
    end
    extra_beat_access(header, data, 0, placed);
    if (!placed) begin
      fail($sformatf("no extra beat placed with the header of the response to 0x%04h", header));
    end
    extra_beat_access(header, data, -1, placed);
    if (!placed) begin
      fail($sformatf("no extra beat placed with the data word of the response to 0x%04h", header));
    end
    $display("extra beats around the response to 0x%04h 0x%04h: %0d cycles before its header, its header, its data word",
             header, data, cycles_before);
  endtask

  // STIMULUS
  bit status;
  bit answered;
  logic [15:0] value;
  int last_edge;

  initial begin
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    hub_frame_in = 1'b0;
    hub_frame_out = 1'b0;
    hub_framing_error = 1'b0;
    node_frame_in = '0;
    node_frame_out = '0;
    for (int p = 0; p < NODES; p++) begin
      slot_state[p] = 6'(p * 9 + 1);
    end
    model_core_reset();
    overruns_model = '0;

    // RESET VALUES, FIRST PACKET AFTER THE RING RESET
    idle_ring(8);
    core_edge();
    rst_core_n = 1'b1;
    idle_ring(2);
    rst_ring_n = 1'b1;
    ring_access(0, 1'b0, 10'h001, '0, 0, status, value, answered);
    if (answered && (status || value != 16'd2)) begin
      fail($sformatf("first packet after reset: status %0d value 0x%04h", status, value));
    end
    if ($isunknown(ring_out_valid) || $isunknown(ring_out_data) || $isunknown(alpha_port[0]) || $isunknown(beta_port[0])) begin
      fail("unknown output after reset");
    end
    for (int k = 0; k <= NODES; k++) begin
      if ($isunknown(link_source_valid[k]) || $isunknown(link_source_data[k])) begin
        fail($sformatf("unknown ring output at position %0d after reset", k));
      end
    end
    check_all_registers();
    check_read(HUB, 10'h3FF);
    check_read(3, 10'h3FF);
    check_read(5, 10'h020);
    check_ports();
    $display("reset values checked after %0d accesses", accesses);

    // EXTRA BEAT FROM THE REQUEST'S LAST BEAT THROUGH THE RESPONSE'S DATA WORD
    // Hub registers in the ring and core domains, read and written; partition registers read and
    // written; response-type packets sent round the ring and to the hub.
    extra_beat_sweep(16'h1800, 16'h0000);              // hub ID
    extra_beat_sweep(16'h1801, 16'h0000);              // hub FRAMES_IN
    extra_beat_sweep(16'h5802, 16'h1234);              // write to hub FRAMES_OUT
    extra_beat_sweep(16'h0C02, 16'h0000);              // P3 ALPHA[2]
    extra_beat_sweep(16'h4409, 16'h0005);              // write to P1 BETA[1]
    extra_beat_sweep(16'h9412, 16'h5A5A);              // response type to P5, read
    extra_beat_sweep(16'hD000, 16'h0003);              // response type to P0, write
    extra_beat_sweep(16'h9800, 16'h0000);              // response type to the hub, as a read of ID
    extra_beat_sweep(16'hD802, 16'h0042);              // response type to the hub, as a write
    check_all_registers();
    check_ports();
    $display("extra beats checked, %0d dropped, %0d taken as the next header, %0d accesses",
             extra_dropped, extra_taken, accesses);

    // WEIGHTS
    for (int p = 0; p < NODES; p++) begin
      for (int h = 0; h < 8; h++) begin
        do_write(p, 10'(h), 16'(4'(p + 3 * h + 1)) | 16'hFFF0);
        do_write(p, 10'(8 + h), 16'(3'(p + h + 5)) | 16'hFFF8);
      end
    end
    check_ports();
    check_all_registers();
    do_write(2, 10'h010, 16'h1234);
    do_write(4, 10'h012, 16'h0003);
    do_write(HUB, 10'h000, 16'h5555);
    do_write(HUB, 10'h004, 16'h7777);
    do_write(7, 10'h002, 16'h0001);
    do_write(1, 10'h2A7, 16'hBEEF);
    check_all_registers();
    $display("weights written and read back, %0d accesses", accesses);

    // COUNTERS
    for (int p = 0; p < NODES; p++) begin
      repeat (p + 1) pulse_node(p, 1'b0);
      repeat (2 * p + 3) pulse_node(p, 1'b1);
      slot_state[p] = 6'(63 - 5 * p);
    end
    repeat (4) pulse_hub(0);
    repeat (7) pulse_hub(1);
    repeat (3) pulse_hub(2);
    idle_ring(1);
    check_all_registers();
    for (int i = 0; i < 70000; i++) begin
      node_frame_in[3] = 1'b1;
      core_edge();
    end
    node_frame_in[3] = 1'b0;
    frames_in_model[3] = frames_in_model[3] + 16'(70000);
    idle_ring(1);
    check_read(3, 10'h010);
    $display("counters checked, %0d accesses", accesses);

    // ACCESSES WHILE THE CORE SIDE IS HELD IN RESET
    core_edge();
    rst_core_n = 1'b0;
    model_core_reset();
    for (int p = 0; p <= HUB; p++) begin
      ring_access(p, 1'b0, (p < HUB) ? 10'h000 : 10'h001, '0, 0, status, value, answered);
      if (answered && (!status || value != '0)) begin
        fail($sformatf("read of node %0d in core reset: status %0d value 0x%04h", p, status, value));
      end
      ring_access(p, 1'b1, (p < HUB) ? 10'h009 : 10'h002, 16'h0001, 1, status, value, answered);
      if (answered && !status) begin
        fail($sformatf("write to node %0d in core reset answered with status 0", p));
      end
    end
    ring_access(HUB, 1'b0, 10'h000, '0, 0, status, value, answered);
    if (answered && (status || value != HUB_ID)) begin
      fail("hub ID read in core reset");
    end
    ring_access(2, 1'b0, 10'h100, '0, 0, status, value, answered);
    if (answered && (status || value != '0)) begin
      fail("unused partition address in core reset");
    end
    check_ports();
    idle_ring(3);

    // The first packet is sent in the ring cycle in which the core reset ends.
    send_beat({3'b000, 3'd0, 10'h009}, last_edge);
    core_edge();
    rst_core_n = 1'b1;
    model_core_reset();
    send_beat(16'h0000, last_edge);
    collect_response(0, 1'b0, 10'h009, '0, last_edge, status, value, answered);
    if (answered && (status || value != {13'd0, BETA_DEFAULT[1]})) begin
      fail($sformatf("first read after the core reset: status %0d value 0x%04h", status, value));
    end
    send_beat({3'b000, 3'd6, 10'h002}, last_edge);
    core_edge();
    rst_core_n = 1'b0;
    core_edge();
    rst_core_n = 1'b1;
    model_core_reset();
    send_beat(16'h0000, last_edge);
    collect_response(HUB, 1'b0, 10'h002, '0, last_edge, status, value, answered);
    if (answered && (status || value != '0)) begin
      fail($sformatf("hub read right after a short core reset: status %0d value 0x%04h", status, value));
    end
    check_all_registers();
    check_ports();
    $display("accesses in core reset checked, %0d accesses", accesses);

    // SHORT CORE RESET AT THE REQUEST
    for (int c = 2; c <= 14; c += 3) begin
      for (int o = -16; o <= 16; o += 4) begin
        reset_in_access(PART_AT[(c + o + 32) % NODES], 1'b1, 1'b0, 1000.0 * o, c);
        reset_in_access(PART_AT[(c + o + 33) % NODES], 1'b0, 1'b0, 1000.0 * o + 500.0, c);
      end
      reset_in_access(HUB, 1'b0, 1'b0, 0.0, c);
    end
    check_all_registers();
    $display("core resets at the request checked, %0d accesses: %0d answers with status 1, %0d with status 0, %0d writes made before the reset, %0d after",
             accesses, outcome_status_one, outcome_status_zero, outcome_made_before, outcome_made_after);
    outcome_status_one = 0;
    outcome_status_zero = 0;
    outcome_made_before = 0;
    outcome_made_after = 0;

    // CORE RESET BETWEEN ACKNOWLEDGE AND COMPLETION
    for (int c = 1; c <= 31; c += 5) begin
      for (int o = 0; o <= 36; o += 4) begin
        reset_in_access(PART_AT[(c + o) % NODES], 1'b1, 1'b1, 1000.0 * o, c);
        reset_in_access(PART_AT[(c + o + 1) % NODES], 1'b0, 1'b1, 1000.0 * o + 300.0, c);
      end
      reset_in_access(HUB, 1'b0, 1'b1, 0.0, c);
    end
    check_all_registers();
    check_ports();
    $display("core resets after the acknowledge checked, %0d accesses: %0d answers with status 1, %0d with status 0, %0d writes made before the reset, %0d after",
             accesses, outcome_status_one, outcome_status_zero, outcome_made_before, outcome_made_after);
    outcome_status_one = 0;
    outcome_status_zero = 0;
    outcome_made_before = 0;
    outcome_made_after = 0;

    // SECOND PACKET BEFORE THE RESPONSE
    send_beat({3'b000, 3'd4, 10'h001}, last_edge);
    send_beat(16'h0000, last_edge);
    send_beat({3'b010, 3'd4, 10'h001}, last_edge);
    idle_ring(3);
    send_beat(16'h0009, last_edge);
    overruns_model = overruns_model + 16'd2;
    collect_response(4, 1'b0, 10'h001, '0, last_edge - 5, status, value, answered);
    if (answered && (status || value != expected_value(4, 10'h001))) begin
      fail("read answered wrongly while a second packet was dropped");
    end
    expect_quiet(100, "a dropped second packet");
    check_read(HUB, 10'h004);
    check_read(4, 10'h001);

    // Beats while a hub register access is outstanding.
    send_beat({3'b000, 3'd7, 10'h003}, last_edge);
    send_beat(16'h0000, last_edge);
    send_beat(16'h1111, last_edge);
    overruns_model = overruns_model + 16'd1;
    collect_response(7, 1'b0, 10'h003, '0, last_edge - 1, status, value, answered);
    if (answered && (status || value != framing_errors_model)) begin
      fail("hub read answered wrongly while a beat was dropped");
    end
    expect_quiet(100, "a dropped beat");
    check_read(HUB, 10'h004);

    // The next packet in the cycle right after the response has left ring_out.
    for (int p = 0; p <= HUB; p++) begin
      send_beat({3'b000, 3'(p), 10'h00A}, last_edge);
      send_beat(16'h0000, last_edge);
      while (out_beats.size() < 2) begin
        ring_edge();
      end
      collect_response(p, 1'b0, 10'h00A, '0, last_edge, status, value, answered);
      if (answered && (status || value != expected_value(p, 10'h00A))) begin
        fail("read before a back-to-back packet");
      end
      check_read(p, 10'h000);
    end
    check_read(HUB, 10'h004);
    $display("overruns checked, %0d accesses", accesses);

    // RING RESET IN THE MIDDLE OF A PACKET
    // Beats offered during the reset, up to its last cycle, are ignored.
    send_beat({3'b000, 3'd2, 10'h003}, last_edge);
    idle_ring(2);
    rst_ring_n = 1'b0;
    send_beat({3'b000, 3'd1, 10'h004}, last_edge);
    send_beat(16'h0000, last_edge);
    send_beat({3'b000, 3'd6, 10'h000}, last_edge);
    rst_ring_n = 1'b1;
    overruns_model = '0;
    check_read(2, 10'h003);
    expect_quiet(100, "a ring reset between header and data");
    check_read(HUB, 10'h004);

    // Ring reset while a partition's crossing is busy, then the same node at once.
    for (int p = 0; p < NODES; p++) begin
      fork
        begin
          send_beat({3'b010, 3'(p), 10'h00E}, last_edge);
          send_beat(16'h0001, last_edge);
        end
        begin
          do ring_edge(); while (probe_request[p] !== 1'b1);
          idle_ring(p % 3);
          ring_reset_cycles(1 + p % 2);
        end
      join
      ring_access(p, 1'b0, 10'h00E, '0, 0, status, value, answered);
      if (answered && (status || (value != 16'h0001 && value != {13'd0, beta_model[p][6]}))) begin
        fail($sformatf("read of P%0d after a ring reset during its write: 0x%04h", p, value));
      end
      beta_model[p][6] = value[2:0];
      expect_quiet(80, "a ring reset during a partition access");
    end

    // Ring reset while a response travels the ring.
    for (int k = 1; k < NODES; k++) begin
      send_beat({3'b000, 3'd0, 10'h012}, last_edge);
      send_beat(16'h0000, last_edge);
      do ring_edge(); while (!(link_valid[k] === 1'b1 && link_data[k][15]));
      ring_reset_cycles(1);
      expect_quiet(100, "a ring reset during a response");
      check_read(PART_AT[k % NODES], 10'h012);
    end

    // Ring reset while the hub's own crossing is busy.
    fork
      begin
        send_beat({3'b000, 3'd6, 10'h002}, last_edge);
        send_beat(16'h0000, last_edge);
      end
      begin
        do ring_edge(); while (probe_request[HUB] !== 1'b1);
        ring_reset_cycles(2);
      end
    join
    check_read(HUB, 10'h002);
    expect_quiet(20, "a ring reset during a hub access");

    // Weights and counters survive ring resets; the overrun count does not.
    send_beat({3'b000, 3'd5, 10'h000}, last_edge);
    send_beat(16'h0000, last_edge);
    send_beat(16'h0000, last_edge);
    overruns_model = 16'd1;
    collect_response(5, 1'b0, 10'h000, '0, last_edge - 1, status, value, answered);
    check_read(HUB, 10'h004);
    ring_reset_cycles(3);
    check_read(HUB, 10'h004);
    check_all_registers();
    check_ports();
    $display("ring resets checked, %0d accesses", accesses);

    // RANDOM TRAFFIC
    background = 1'b1;
    for (int i = 0; i < RANDOM_ACCESSES; i++) begin
      automatic int node = $urandom_range(0, 7);
      automatic bit write = 1'($urandom_range(0, 1));
      automatic logic [9:0] address;
      automatic logic [15:0] data = 16'($urandom);
      automatic logic [15:0] low;
      automatic logic [15:0] high;
      if ($urandom_range(0, 9) < 8) begin
        address = 10'($urandom_range(0, (node < HUB) ? 'h14 : 6));
      end else begin
        address = 10'($urandom_range(0, 1023));
      end
      if (node < HUB && $urandom_range(0, 7) == 0) begin
        slot_state[node] = 6'($urandom);
      end
      low = expected_value(node, address);
      ring_access(node, write, address, data, $urandom_range(0, 3), status, value, answered);
      high = expected_value(node, address);
      if (answered && status) begin
        fail($sformatf("random access to node %0d address 0x%03h answered with status 1", node, address));
      end else if (answered && write) begin
        model_write(node, address, data);
      end else if (answered && is_counter(node, address)) begin
        if (16'(value - low) > 16'(high - low)) begin
          fail($sformatf("counter node %0d address 0x%03h read 0x%04h outside 0x%04h..0x%04h",
                         node, address, value, low, high));
        end
      end else if (answered && value != low) begin
        fail($sformatf("random read node %0d address 0x%03h: 0x%04h, expected 0x%04h",
                       node, address, value, low));
      end
      idle_ring($urandom_range(0, 4));
    end
    background = 1'b0;
    node_frame_in = '0;
    node_frame_out = '0;
    hub_frame_in = 1'b0;
    hub_frame_out = 1'b0;
    hub_framing_error = 1'b0;
    idle_ring(2);
    check_all_registers();
    check_ports();
    expect_quiet(100, "the last access");

    $display("%0d accesses, longest response latency %0d clk_ring cycles (limit %0d)",
             accesses, max_latency, LATENCY_LIMIT);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "ring bench failed");
    end
  end

  // Guards against a hang that no access notices.
  initial begin
    #(64'd40_000_000_000);
    $display("BENCH FAIL: time limit reached");
    $fatal(1, "ring bench timed out");
  end

endmodule
