// Partition control: slot states, frame order, pass schedule, weight snapshots and credits.
module part_control
  import fec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [8*ALPHA_W-1:0] alpha,            // live weights from the ring node
  input  logic [8*BETA_W-1:0] beta,

  output logic free_valid,
  output logic [1:0] free_slot,
  input  logic frame_start,                      // into free_slot
  input  logic frame_end,
  input  logic [1:0] frame_slot,

  output logic pass_valid,
  output logic [1:0] pass_slot,
  output logic [2:0] pass_h,
  output logic [ALPHA_W-1:0] pass_alpha,
  output logic [BETA_W-1:0] pass_beta,
  input  logic pass_take,

  input  logic group_written,
  input  logic [1:0] group_written_slot,

  output logic drain_valid,
  output logic [1:0] drain_slot,
  input  logic drain_done,

  output logic frame_in_credit,
  output logic frame_in_event,
  output logic frame_out_event,
  output logic [5:0] slot_state
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] DECODE = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // SLOTS
  logic [2:0][1:0] state;
  logic [2:0] received;                          // receive state, all 256 beats written
  logic [2:0][3:0] issued;                       // passes started
  logic [2:0][4:0] written;                      // groups written of the last pass started
  logic [2:0][8*ALPHA_W-1:0] snapshot_alpha;
  logic [2:0][8*BETA_W-1:0] snapshot_beta;
  logic [2:0] snapshot_clock;

  // FRAME ORDER
  logic [2:0][1:0] order;                        // slots in arrival order, oldest first
  logic [1:0] order_count;

  // SCHEDULE
  logic last_valid;
  logic [1:0] last_slot;
  logic [2:0] ready;
  logic [2:0] done;
  logic [1:0] decoding;
  logic early;                                   // a decoding frame has started fewer than four passes
  logic join_valid;
  logic [1:0] join_slot;
  logic join_pending;
  logic [1:0] join_pending_slot;
  logic offer_valid;
  logic [1:0] offer_slot;
  logic choice_valid;
  logic [1:0] choice_slot;
  logic [2:0] choice_h;
  logic choice_first;
  logic take_delayed;
  logic [1:0] credit_pending;

  // FREE SLOT
  always_comb begin
    free_valid = 1'b0;
    free_slot = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (state[s] == FREE) begin
        free_valid = 1'b1;
        free_slot = 2'(s);
      end
    end
  end

  // JOIN AND PASS CHOICE
  // A frame joins only once the other decoding frame has started its fourth pass. Frames then
  // leave seven and nine passes apart, instead of in pairs one pass apart with a long gap.
  always_comb begin
    decoding = 2'd0;
    early = 1'b0;
    for (int s = 0; s < 3; s++) begin
      ready[s] = (state[s] == DECODE) && (issued[s] != 4'd8) && ((issued[s] == 4'd0) || (written[s] == 5'd16));
      done[s] = (state[s] == DECODE) && (issued[s] == 4'd8) && (written[s] == 5'd16);
      if (state[s] == DECODE) begin
        decoding = decoding + 2'd1;
        if (issued[s] < 4'd4) begin
          early = 1'b1;
        end
      end
    end
  end

  always_comb begin
    join_valid = 1'b0;
    join_slot = 2'd0;
    for (int p = 2; p >= 0; p--) begin
      if ((2'(p) < order_count) && (state[order[p]] == RECEIVE) && received[order[p]]) begin
        join_valid = 1'b1;
        join_slot = order[p];
      end
    end
    if ((decoding == 2'd2) || early || join_pending) begin
      join_valid = 1'b0;
    end
  end

  // The join is applied a cycle after it is found, and none is looked for in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_pending <= 1'b0;
    end else begin
      join_pending <= join_valid;
    end
  end

  always_ff @(posedge clk) begin
    join_pending_slot <= join_slot;
  end

  // The frame that did not run the last pass goes first, so two frames alternate and each
  // one's extrinsics are written long before its next pass reads them.
  always_comb begin
    logic preferred_found;
    preferred_found = 1'b0;
    offer_valid = 1'b0;
    offer_slot = 2'd0;
    for (int p = 0; p < 3; p++) begin
      if ((2'(p) < order_count) && ready[order[p]]) begin
        if (!(last_valid && (order[p] == last_slot)) && !preferred_found) begin
          preferred_found = 1'b1;
          offer_valid = 1'b1;
          offer_slot = order[p];
        end else if (!offer_valid) begin
          offer_valid = 1'b1;
          offer_slot = order[p];
        end
      end
    end
  end

  // The choice and the weight select take a cycle each, so the offer is withdrawn for two
  // cycles after a take until it reflects the new slot state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      take_delayed <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      choice_valid <= offer_valid;
      take_delayed <= pass_take;
      pass_valid <= choice_valid && !pass_take && !take_delayed;
    end
  end

  always_ff @(posedge clk) begin
    choice_slot <= offer_slot;
  end

  // Half-iteration 0 uses the live weights, the later ones the snapshot taken as it started.
  assign choice_h = issued[choice_slot][2:0];
  assign choice_first = (issued[choice_slot] == 4'd0);

  always_ff @(posedge clk) begin
    pass_slot <= choice_slot;
    pass_h <= choice_h;
    if (choice_first) begin
      pass_alpha <= alpha[ALPHA_W*choice_h +: ALPHA_W];
      pass_beta <= beta[BETA_W*choice_h +: BETA_W];
    end else begin
      pass_alpha <= snapshot_alpha[choice_slot][ALPHA_W*choice_h +: ALPHA_W];
      pass_beta <= snapshot_beta[choice_slot][BETA_W*choice_h +: BETA_W];
    end
  end

  // WEIGHT SNAPSHOTS
  for (genvar s = 0; s < 3; s++) begin : g_snapshot
    clock_gate u_gate (
      .clk     (clk),
      .enable  (pass_take && (pass_slot == 2'(s)) && (pass_h == 3'd0)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (snapshot_clock[s])
    );

    logic [8*ALPHA_W-1:0] alpha_set;
    logic [8*BETA_W-1:0] beta_set;

    always_ff @(posedge snapshot_clock[s]) begin
      alpha_set <= alpha;
      beta_set <= beta;
    end

    assign snapshot_alpha[s] = alpha_set;
    assign snapshot_beta[s] = beta_set;
  end

  // SLOT STATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      received <= '0;
      issued <= '0;
      written <= '0;
      last_valid <= 1'b0;
      last_slot <= 2'd0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (frame_start && (free_slot == 2'(s))) begin
          state[s] <= RECEIVE;
          received[s] <= 1'b0;
        end
        if (frame_end && (frame_slot == 2'(s))) begin
          received[s] <= 1'b1;
        end
        if (join_pending && (join_pending_slot == 2'(s))) begin
          state[s] <= DECODE;
          issued[s] <= 4'd0;
          written[s] <= 5'd0;
        end
        if (pass_take && (pass_slot == 2'(s))) begin
          issued[s] <= issued[s] + 4'd1;
          written[s] <= 5'd0;
        end
        if (group_written && (group_written_slot == 2'(s))) begin
          written[s] <= written[s] + 5'd1;
        end
        if (done[s]) begin
          state[s] <= DRAIN;
        end
        if (drain_done && (drain_slot == 2'(s))) begin
          state[s] <= FREE;
        end
      end
      if (pass_take) begin
        last_valid <= 1'b1;
        last_slot <= pass_slot;
      end
    end
  end

  // FRAME ORDER LIST
  // A frame starts only into a free slot, so a push never meets a full list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 2'd0;
      order <= '0;
    end else begin
      if (drain_done) begin
        order[0] <= order[1];
        order[1] <= order[2];
        if (frame_start) begin
          order[order_count - 2'd1] <= free_slot;
        end else begin
          order_count <= order_count - 2'd1;
        end
      end else if (frame_start) begin
        order[order_count] <= free_slot;
        order_count <= order_count + 2'd1;
      end
    end
  end

  // DRAIN
  assign drain_slot = order[0];
  assign drain_valid = (order_count != 2'd0) && (state[order[0]] == DRAIN);

  // CREDITS AND EVENTS
  // Credits go out as separate one-cycle pulses with a cycle between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 2'd3;
      frame_in_credit <= 1'b0;
      frame_in_event <= 1'b0;
      frame_out_event <= 1'b0;
    end else begin
      if ((credit_pending != 2'd0) && !frame_in_credit) begin
        frame_in_credit <= 1'b1;
        credit_pending <= credit_pending - 2'd1 + 2'(drain_done);
      end else begin
        frame_in_credit <= 1'b0;
        credit_pending <= credit_pending + 2'(drain_done);
      end
      frame_in_event <= frame_end;
      frame_out_event <= drain_done;
    end
  end

  assign slot_state = state;

endmodule
