module top_units_tb;
  import fec_pkg::*;

  // CLOCKS AND RAW RESETS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.435 clk_core = ~clk_core;
  always #10 clk_ring = ~clk_ring;

  // UNITS UNDER TEST
  logic core_rst_n;
  logic ring_rst_n;
  logic [2:0] core_column_rst_n;
  logic [2:0] ring_column_rst_n;
  logic llr_in_valid = 1'b0;
  logic llr_in_sof = 1'b0;
  logic [63:0] llr_in_data = '0;
  logic llr_in_ready;
  logic head_valid;
  logic head_sof;
  logic [63:0] head_data;
  logic head_take;
  logic beat_valid;
  logic [2:0] beat_partition;
  logic beat_sof;
  logic [63:0] beat_data;
  logic [5:0] frame_credit;
  logic frame_in_event;
  logic framing_error_event;
  logic result_valid;
  logic result_sof;
  logic [63:0] result_data;
  logic [5:0] result_credit;
  logic dec_out_valid;
  logic dec_out_sof;
  logic [63:0] dec_out_data;
  logic dec_out_ready = 1'b0;
  logic frame_out_event;
  logic hub_ring_valid = 1'b0;
  logic [15:0] hub_ring_data = '0;
  logic ring_return_valid;
  logic [15:0] ring_return_data;
  logic [5:0] partition_rst_core_n;
  logic [5:0] partition_rst_ring_n;
  logic [5:0] frame_in_valid;
  logic [5:0] frame_in_sof;
  logic [5:0][63:0] frame_in_data;
  logic [5:0] frame_in_credit;
  logic [5:0] result_out_valid;
  logic [5:0] result_out_sof;
  logic [5:0][63:0] result_out_data;
  logic [5:0] result_out_credit;
  logic [5:0] ring_in_valid;
  logic [5:0][15:0] ring_in_data;
  logic [5:0] ring_out_valid;
  logic [5:0][15:0] ring_out_data;

  top_reset u_reset (
    .clk_core          (clk_core),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .core_column_rst_n (core_column_rst_n),
    .ring_column_rst_n (ring_column_rst_n),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n)
  );

  top_llr_input u_llr_input (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .llr_in_valid (llr_in_valid),
    .llr_in_sof   (llr_in_sof),
    .llr_in_data  (llr_in_data),
    .llr_in_ready (llr_in_ready),
    .head_valid   (head_valid),
    .head_sof     (head_sof),
    .head_data    (head_data),
    .head_take    (head_take)
  );

  top_distributor u_distributor (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_sof            (head_sof),
    .head_data           (head_data),
    .head_take           (head_take),
    .frame_credit        (frame_credit),
    .beat_valid          (beat_valid),
    .beat_partition      (beat_partition),
    .beat_sof            (beat_sof),
    .beat_data           (beat_data),
    .frame_in_event      (frame_in_event),
    .framing_error_event (framing_error_event)
  );

  top_spine u_spine (
    .clk_core             (clk_core),
    .clk_ring             (clk_ring),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .core_column_rst_n    (core_column_rst_n),
    .ring_column_rst_n    (ring_column_rst_n),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_partition       (beat_partition),
    .beat_sof             (beat_sof),
    .beat_data            (beat_data),
    .frame_credit         (frame_credit),
    .result_valid         (result_valid),
    .result_sof           (result_sof),
    .result_data          (result_data),
    .result_credit        (result_credit),
    .hub_ring_valid       (hub_ring_valid),
    .hub_ring_data        (hub_ring_data),
    .ring_return_valid    (ring_return_valid),
    .ring_return_data     (ring_return_data),
    .partition_rst_core_n (partition_rst_core_n),
    .partition_rst_ring_n (partition_rst_ring_n),
    .frame_in_valid       (frame_in_valid),
    .frame_in_sof         (frame_in_sof),
    .frame_in_data        (frame_in_data),
    .frame_in_credit      (frame_in_credit),
    .result_out_valid     (result_out_valid),
    .result_out_sof       (result_out_sof),
    .result_out_data      (result_out_data),
    .result_out_credit    (result_out_credit),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data)
  );

  top_collector u_collector (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_sof      (result_sof),
    .result_data     (result_data),
    .result_credit   (result_credit),
    .dec_out_valid   (dec_out_valid),
    .dec_out_sof     (dec_out_sof),
    .dec_out_data    (dec_out_data),
    .dec_out_ready   (dec_out_ready),
    .frame_out_event (frame_out_event)
  );

  // SHARED STATE
  int failures = 0;
  longint cycle = 0;
  int decode_min = 200;
  int decode_max = 2000;
  int sent_tiles [int];                // tiles of each frame that the source had taken
  int model_frames_ready [6];
  int model_beat_credits [6];

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] tile(input int tag, input int index);
    return {16'(tag), 8'(index), 8'h5A, 32'(tag * 256 + index) ^ 32'hC3A5_0F1E};
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // PARTITION MODELS
  // Each registers its inputs and drives its outputs from flops, as the partition does.
  for (genvar p = 0; p < 6; p++) begin : g_model
    logic rst_core_q;
    logic rst_ring_q;
    logic in_valid;
    logic in_sof;
    logic [63:0] in_data;
    logic credit_in;
    logic credit_out = 1'b0;
    logic out_valid = 1'b0;
    logic out_sof = 1'b0;
    logic [63:0] out_data = '0;
    logic ring_valid_q = 1'b0;
    logic [15:0] ring_data_q = '0;
    int slot_credits_due;
    int slots_used;
    int beat_index;
    int tag_receiving;
    int nonzero_tiles;
    bit padding;
    int tags [$];
    longint ready_at [$];
    int beat_credits;
    int row;

    assign frame_in_credit[p] = credit_out;
    assign result_out_valid[p] = out_valid;
    assign result_out_sof[p] = out_sof;
    assign result_out_data[p] = out_data;
    assign ring_out_valid[p] = ring_valid_q;
    assign ring_out_data[p] = ring_data_q;

    always @(posedge clk_core) begin
      rst_core_q <= partition_rst_core_n[p];
      in_valid <= frame_in_valid[p];
      in_sof <= frame_in_sof[p];
      in_data <= frame_in_data[p];
      credit_in <= result_out_credit[p];
    end

    always @(posedge clk_core) begin
      credit_out <= 1'b0;
      out_valid <= 1'b0;
      if (!rst_core_q) begin
        slot_credits_due = 3;
        slots_used = 0;
        beat_index = 0;
        tags.delete();
        ready_at.delete();
        beat_credits = 0;
        row = 0;
      end else begin
        if (slot_credits_due > 0) begin
          credit_out <= 1'b1;
          slot_credits_due--;
        end

        if (in_valid) begin
          if (in_sof != (beat_index == 0)) begin
            fail($sformatf("P%0d: start-of-frame at tile %0d", p, beat_index));
          end
          if (beat_index == 0) begin
            if (slots_used == 3) begin
              fail($sformatf("P%0d: frame arrived with every slot in use", p));
            end
            slots_used++;
            tag_receiving = int'(in_data[63:48]);
            nonzero_tiles = 0;
            padding = 1'b0;
          end
          if (in_data == 64'd0) begin
            padding = 1'b1;
          end else if (padding || in_data != tile(tag_receiving, beat_index)) begin
            fail($sformatf("P%0d: tile %0d of frame %0d is %h", p, beat_index, tag_receiving, in_data));
          end else begin
            nonzero_tiles++;
          end
          beat_index++;
          if (beat_index == 256) begin
            beat_index = 0;
            if (nonzero_tiles != ((sent_tiles[tag_receiving] > 256) ? 256 : sent_tiles[tag_receiving])) begin
              fail($sformatf("P%0d: frame %0d has %0d tiles of %0d sent", p, tag_receiving, nonzero_tiles, sent_tiles[tag_receiving]));
            end
            tags.push_back(tag_receiving);
            ready_at.push_back(((ready_at.size() > 0) ? ready_at[$] : cycle) + longint'($urandom_range(decode_max, decode_min)));
          end
        end

        if (credit_in) begin
          beat_credits++;
          if (beat_credits > 16) begin
            fail($sformatf("P%0d holds %0d beat credits", p, beat_credits));
          end
        end

        if (tags.size() > 0 && cycle >= ready_at[0] && beat_credits > 0) begin
          out_valid <= 1'b1;
          out_sof <= (row == 0);
          out_data <= {16'(tags[0]), 8'(row), 40'd0};
          beat_credits--;
          row++;
          if (row == 57) begin
            row = 0;
            void'(tags.pop_front());
            void'(ready_at.pop_front());
            slots_used--;
            slot_credits_due++;
            if (beat_credits != 0) begin
              fail($sformatf("P%0d holds %0d beat credits after its turn", p, beat_credits));
            end
          end
        end
      end
      model_frames_ready[p] = (tags.size() > 0 && cycle >= ready_at[0]) ? tags.size() : 0;
      model_beat_credits[p] = beat_credits;
    end

    // Every flop of a domain must enter and leave reset at the same edge as the top's own logic.
    always @(posedge clk_core) begin
      if (rst_core_q !== core_rst_n) begin
        fail($sformatf("P%0d core reset differs from the top's", p));
      end
    end

    always @(posedge clk_ring) begin
      if (rst_ring_q !== ring_rst_n) begin
        fail($sformatf("P%0d ring reset differs from the top's", p));
      end
    end

    // Each node shifts its index into the beat, so the returned beat spells the order of the ring.
    always @(posedge clk_ring) begin
      rst_ring_q <= partition_rst_ring_n[p];
      if (!rst_ring_q) begin
        ring_valid_q <= 1'b0;
      end else begin
        ring_valid_q <= ring_in_valid[p];
      end
      ring_data_q <= {ring_in_data[p][11:0], 4'(p)};
    end
  end

  // INPUT SOURCE
  int next_tag = 1;
  int gap_percent = 20;
  bit port_accept = 1'b0;
  int beats_of_frame = 0;              // tiles of the frame being sent

  always @(posedge clk_core) begin
    port_accept <= llr_in_valid & llr_in_ready;
  end

  task automatic offer(input logic sof, input logic [63:0] data);
    while ($urandom_range(99) < gap_percent) begin
      llr_in_valid = 1'b0;
      @(negedge clk_core);
    end
    // A beat may also be withdrawn before it is taken.
    if ($urandom_range(99) < 3) begin
      llr_in_valid = 1'b1;
      llr_in_sof = ~sof;
      llr_in_data = 64'hDEAD_0000_0000_0000;
      if (!llr_in_ready) begin
        @(negedge clk_core);
        llr_in_valid = 1'b0;
      end
    end
    llr_in_valid = 1'b1;
    llr_in_sof = sof;
    llr_in_data = data;
    do begin
      @(negedge clk_core);
    end while (!port_accept);
    llr_in_valid = 1'b0;
  endtask

  task automatic send_frame(input int tiles);
    int tag;
    tag = next_tag;
    next_tag++;
    for (int i = 0; i < tiles; i++) begin
      beats_of_frame = i;
      offer(i == 0, tile(tag, i));
    end
  endtask

  task automatic send_junk(input int beats);
    for (int i = 0; i < beats; i++) begin
      offer(1'b0, {16'd0, 16'(i), 32'h1234_5678});
    end
  endtask

  // FRAMING REFERENCE
  // The framing rules applied to the beats taken at the port, to predict frames and framing errors.
  bit ref_open = 1'b0;
  int ref_count = 0;
  bit ref_run = 1'b0;
  int ref_tag = 0;
  int expected_tags [$];
  int tag_partition [int];
  int expected_errors = 0;
  int expected_frames_in = 0;
  int seen_errors = 0;
  int seen_frames_in = 0;
  int seen_frames_out = 0;
  int frames_checked = 0;
  int out_row = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      ref_open = 1'b0;
      ref_count = 0;
      ref_run = 1'b0;
      expected_tags.delete();
      expected_errors = 0;
      expected_frames_in = 0;
      seen_errors = 0;
      seen_frames_in = 0;
      seen_frames_out = 0;
      out_row = 0;
    end else begin
      if (llr_in_valid && llr_in_ready) begin
        if (llr_in_sof) begin
          if (ref_open) begin
            expected_errors++;
          end
          ref_open = 1'b1;
          ref_count = 1;
          ref_run = 1'b0;
          ref_tag = int'(llr_in_data[63:48]);
          sent_tiles[ref_tag] = 1;
          expected_tags.push_back(ref_tag);
          tag_partition[ref_tag] = expected_frames_in % 6;
          expected_frames_in++;
        end else if (ref_open) begin
          ref_count++;
          sent_tiles[ref_tag] = sent_tiles[ref_tag] + 1;
          if (ref_count == 256) begin
            ref_open = 1'b0;
          end
        end else begin
          if (!ref_run) begin
            expected_errors++;
          end
          ref_run = 1'b1;
        end
      end
      seen_errors += int'(framing_error_event);
      seen_frames_in += int'(frame_in_event);
      seen_frames_out += int'(frame_out_event);

      // OUTPUT CHECK
      if (dec_out_valid && dec_out_ready) begin
        if (expected_tags.size() == 0) begin
          fail($sformatf("output beat %h with no frame expected", dec_out_data));
        end else if (dec_out_data != {16'(expected_tags[0]), 8'(out_row), 40'd0} || dec_out_sof != (out_row == 0)) begin
          fail($sformatf("output beat %h sof %0d, expected frame %0d row %0d", dec_out_data, dec_out_sof, expected_tags[0], out_row));
        end
        out_row++;
        if (out_row == 57) begin
          out_row = 0;
          void'(expected_tags.pop_front());
          frames_checked++;
        end
      end
    end
  end

  // PORT RULES IN RESET
  logic core_rst_seen = 1'b0;
  int release_cycles = 0;
  logic dec_out_valid_q = 1'b0;
  logic dec_out_sof_q = 1'b0;
  logic [63:0] dec_out_data_q = '0;
  logic dec_out_ready_q = 1'b0;

  always @(posedge clk_core) begin
    core_rst_seen <= core_rst_n;
    dec_out_valid_q <= dec_out_valid;
    dec_out_sof_q <= dec_out_sof;
    dec_out_data_q <= dec_out_data;
    dec_out_ready_q <= dec_out_ready;
    if (!core_rst_seen && (llr_in_ready || dec_out_valid)) begin
      fail("a port offers a transfer while the core domain is in reset");
    end
    if (!core_rst_n) begin
      release_cycles = 0;
    end else if (release_cycles >= 0) begin
      release_cycles++;
      if (llr_in_ready) begin
        release_cycles = -1;
      end else if (release_cycles > 8) begin
        fail("llr_in_ready did not rise within 8 cycles of the reset release");
        release_cycles = -1;
      end
    end
    if (core_rst_n && core_rst_seen && dec_out_valid_q && !dec_out_ready_q && (!dec_out_valid || dec_out_sof != dec_out_sof_q || dec_out_data != dec_out_data_q)) begin
      fail("dec_out changed while valid and not ready");
    end
  end

  // RELEASE EDGE
  // The top's logic leaves reset at the sixth edge at which the synchronizer's first stage holds 1.
  int core_stage_edges = 0;
  int ring_stage_edges = 0;

  always @(posedge clk_core) begin
    core_stage_edges = (u_reset.u_core_sync.stage[0] === 1'b1) ? core_stage_edges + 1 : 0;
    if ((core_stage_edges == 5 && core_rst_n !== 1'b0) || (core_stage_edges == 6 && core_rst_n !== 1'b1)) begin
      fail("core reset is not released at the sixth edge");
    end
  end

  always @(posedge clk_ring) begin
    ring_stage_edges = (u_reset.u_ring_sync.stage[0] === 1'b1) ? ring_stage_edges + 1 : 0;
    if ((ring_stage_edges == 5 && ring_rst_n !== 1'b0) || (ring_stage_edges == 6 && ring_rst_n !== 1'b1)) begin
      fail("ring reset is not released at the sixth edge");
    end
  end

  // COVERAGE OF THE HARD CASES
  bit fifo_full_seen = 1'b0;
  bit padding_seen = 1'b0;
  int credit_wait = 0;
  int credit_wait_longest = 0;

  always @(posedge clk_core) begin
    if (u_collector.u_fifo.count == 5'd16) begin
      fifo_full_seen <= 1'b1;
    end
    if (head_valid && head_sof && u_distributor.frame_open) begin
      padding_seen <= 1'b1;
    end
    if (head_valid && head_sof && !u_distributor.frame_open && !u_distributor.credit_available && core_rst_n) begin
      credit_wait = credit_wait + 1;
      if (credit_wait > credit_wait_longest) begin
        credit_wait_longest = credit_wait;
      end
      if (llr_in_ready && credit_wait > 2) begin
        fail("llr_in_ready is high while the next partition has no slot");
      end
    end else begin
      credit_wait = 0;
    end
  end

  // OUTPUT SINK
  int ready_percent = 70;
  int stall_tag = -1;
  bit stall_done = 1'b0;

  initial begin
    forever begin
      @(negedge clk_core);
      dec_out_ready = ($urandom_range(99) < ready_percent);
      if (stall_tag > 0 && dec_out_valid && dec_out_sof && dec_out_data[63:48] == 16'(stall_tag)) begin
        dec_out_ready = 1'b1;
        @(negedge clk_core);
        dec_out_ready = 1'b0;
        repeat (3000) @(negedge clk_core);
        if (!u_collector.u_fifo.count[4]) begin
          fail("the output FIFO was not full during the stall");
        end
        if (model_frames_ready[tag_partition[stall_tag + 1]] == 0) begin
          fail("the next partition had no frame ready during the stall");
        end
        stall_tag = -1;
        stall_done = 1'b1;
      end
    end
  end

  // RING
  int ring_sent = 0;
  int ring_returned = 0;
  bit ring_quiet = 1'b0;

  always @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_sent = 0;
      ring_returned = 0;
    end else begin
      ring_sent += int'(hub_ring_valid);
      if (ring_return_valid) begin
        ring_returned++;
        if (ring_return_data != 16'h2543) begin
          fail($sformatf("ring beat returned as %h", ring_return_data));
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk_ring);
      hub_ring_valid = (rst_ring_n && ring_rst_n && !ring_quiet && $urandom_range(7) == 0);
      hub_ring_data = 16'($urandom);
    end
  end

  // SEQUENCE
  initial begin
    int reset_tag;
    repeat (300) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // junk before the first start-of-frame, then plain frames with gaps
    send_junk(5);
    repeat (12) send_frame(256);

    // a ring reset alone in mid-traffic
    fork
      begin
        repeat (8) send_frame(256);
      end
      begin
        repeat (3000) @(negedge clk_core);
        rst_ring_n = 1'b0;
        repeat (200) @(negedge clk_core);
        rst_ring_n = 1'b1;
      end
    join

    // framing errors
    send_frame(200);
    send_frame(1);
    send_frame(255);
    send_frame(300);
    send_junk(3);
    send_frame(256);
    send_frame(2);
    repeat (4) send_frame(256);

    // credit waiting: slow partitions and a source without gaps
    decode_min = 6000;
    decode_max = 9000;
    gap_percent = 0;
    repeat (24) send_frame(256);
    wait (expected_tags.size() == 0);

    // a 3,000-cycle output stall while the next partition has its frame ready
    decode_min = 100;
    decode_max = 300;
    gap_percent = 5;
    ready_percent = 100;
    stall_tag = next_tag + 2;
    for (int i = 0; i < 8; i++) begin
      send_frame(256);
    end
    wait (stall_done);
    ready_percent = 60;
    wait (expected_tags.size() == 0);
    repeat (100) @(negedge clk_core);
    if (seen_errors != expected_errors || seen_frames_in != expected_frames_in || seen_frames_out != expected_frames_in) begin
      fail($sformatf("events before the core reset: errors %0d of %0d, frames in %0d of %0d, out %0d",
                     seen_errors, expected_errors, seen_frames_in, expected_frames_in, seen_frames_out));
    end

    // a core reset in mid-frame, with the source carrying on at the next tile
    fork
      begin
        reset_tag = next_tag;
        send_frame(256);
      end
      begin
        wait (beats_of_frame == 100 && next_tag == reset_tag + 1);
        rst_core_n = 1'b0;
        repeat (10) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    repeat (6) send_frame(256);
    wait (expected_tags.size() == 0);
    repeat (200) @(negedge clk_core);

    if (seen_errors != expected_errors || seen_frames_in != expected_frames_in || seen_frames_out != expected_frames_in) begin
      fail($sformatf("events after the core reset: errors %0d of %0d, frames in %0d of %0d, out %0d",
                     seen_errors, expected_errors, seen_frames_in, expected_frames_in, seen_frames_out));
    end
    if (expected_errors != 1) begin
      fail($sformatf("%0d framing errors after the core reset, expected the one run of late tiles", expected_errors));
    end
    // Every slot is free again, so each partition's three credits must be back at the distributor.
    for (int p = 0; p < 6; p++) begin
      if (u_distributor.slot_credits[p] != 2'd3) begin
        fail($sformatf("P%0d: %0d slot credits at the end, expected 3", p, u_distributor.slot_credits[p]));
      end
    end
    ring_quiet = 1'b1;
    repeat (40) @(negedge clk_ring);
    if (ring_sent == 0 || ring_sent != ring_returned) begin
      fail($sformatf("ring: %0d beats sent and %0d returned since the ring reset", ring_sent, ring_returned));
    end
    if (!fifo_full_seen || !padding_seen || credit_wait_longest < 1000) begin
      fail($sformatf("cases not reached: FIFO full %0d, padding %0d, longest credit wait %0d",
                     fifo_full_seen, padding_seen, credit_wait_longest));
    end
    $display("frames checked %0d, longest credit wait %0d cycles, cycles %0d", frames_checked, credit_wait_longest, cycle);
    if (failures == 0) begin
      $display("TOP UNITS PASS");
    end else begin
      $display("TOP UNITS FAIL: %0d failures", failures);
      $fatal(1, "top units failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("TOP UNITS FAIL: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
