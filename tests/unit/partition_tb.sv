// Partition testbench: frames in, payload rows out, checked against the reference model.
module partition_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fec_pkg::*;

  localparam int MAX_FRAMES = 64;
  localparam int FRAME_PERIOD = 512 * 64 / CORES;
  localparam int PERIOD_LIMIT = FRAME_PERIOD + 2;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic frame_in_valid = 1'b0;
  logic frame_in_sof = 1'b0;
  logic [63:0] frame_in_data = '0;
  logic frame_in_credit;
  logic result_out_valid;
  logic result_out_sof;
  logic [63:0] result_out_data;
  logic result_out_credit = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  fec_partition dut (.*);

  always #0.5 clk_core = ~clk_core;
  always #10 clk_ring = ~clk_ring;

  // TEST DATA
  logic [63:0] frame_beats [MAX_FRAMES*TILES];
  logic [63:0] payload_rows [MAX_FRAMES*PAYLOAD_ROWS];
  int file_frames;
  int frames_to_run;
  bit input_gaps;
  bit slow_credits;
  longint core_reset_at;
  longint ring_reset_at;
  longint timeout;

  // BENCH STATE
  longint cycle = 0;
  int errors = 0;
  int slot_credits = 0;
  int sent_frames = 0;                           // frames sent in full since the last core reset
  int sending = 0;
  int send_frame = 0;
  int send_beat = 0;
  int next_frame = 0;
  int expected_queue [$];
  int out_row = 0;
  int out_frames = 0;                            // frames checked in full, whole run
  int out_frames_since_reset = 0;
  int granted = 0;
  int received = 0;
  longint first_beat_cycle [$];
  bit in_core_reset = 1'b1;
  bit weights_ready = 1'b0;

  function automatic string hex_path(string name, string fallback);
    string value;
    if (!$value$plusargs({name, "=%s"}, value)) begin
      value = fallback;
    end
    return value;
  endfunction

  // Data lines of a hex file, without its comment lines.
  function automatic int count_lines(string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, fd) != 0) begin
      if ((text.len() > 1) && (text.substr(0, 1) != "//")) begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  initial begin
    string frames_path;
    string expect_path;
    int beats;
    int rows;
    frames_path = hex_path("frames", "tests/cases/frames.hex");
    expect_path = hex_path("expect", "tests/cases/frames_out.hex");
    beats = count_lines(frames_path);
    rows = count_lines(expect_path);
    if ((beats <= 0) || (rows <= 0) || (beats % TILES != 0) || (rows % PAYLOAD_ROWS != 0)
        || (beats / TILES > MAX_FRAMES) || (rows / PAYLOAD_ROWS > MAX_FRAMES)) begin
      $display("cannot use %s (%0d beats) with %s (%0d rows)", frames_path, beats, expect_path, rows);
      $display("BENCH FAIL");
      $finish;
    end
    // The expected file may cover only the first frames of the input file.
    file_frames = (beats / TILES < rows / PAYLOAD_ROWS) ? beats / TILES : rows / PAYLOAD_ROWS;
    $readmemh(frames_path, frame_beats, 0, beats - 1);
    $readmemh(expect_path, payload_rows, 0, rows - 1);
    if (!$value$plusargs("count=%d", frames_to_run)) begin
      frames_to_run = 10;
    end
    input_gaps = $test$plusargs("gaps");
    slow_credits = $test$plusargs("slow");
    if (!$value$plusargs("core_reset_at=%d", core_reset_at)) begin
      core_reset_at = -1;
    end
    if (!$value$plusargs("ring_reset_at=%d", ring_reset_at)) begin
      ring_reset_at = -1;
    end
    timeout = longint'(frames_to_run + 4) * FRAME_PERIOD + 100000;
    $display("%0d frames in the file, %0d to run, CORES = %0d", file_frames, frames_to_run, CORES);
  end

  // RESETS
  // Both resets change on a clock edge, as they leave the top's reset pipeline.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if ((core_reset_at >= 0) && (cycle == core_reset_at)) begin
      $display("cycle %0d: core reset", cycle);
    end
    rst_core_n <= !((cycle < 20) || ((core_reset_at >= 0) && (cycle >= core_reset_at) && (cycle < core_reset_at + 16)));
  end

  always @(posedge clk_ring) begin
    rst_ring_n <= !((cycle < 240) || ((ring_reset_at >= 0) && (cycle >= ring_reset_at) && (cycle < ring_reset_at + 60)));
  end

  // FRAME SOURCE
  always @(posedge clk_core) begin
    frame_in_valid <= 1'b0;
    frame_in_sof <= 1'b0;
    if (!rst_core_n) begin
      in_core_reset <= 1'b1;
      slot_credits <= 0;
      sending <= 0;
    end else begin
      in_core_reset <= 1'b0;
      if (in_core_reset) begin
        expected_queue.delete();
        sent_frames <= 0;
      end
      if (sending == 0) begin
        if (((slot_credits > 0) || frame_in_credit) && (next_frame < frames_to_run) && weights_ready) begin
          sending <= 1;
          send_frame <= next_frame % file_frames;
          send_beat <= 0;
          next_frame <= next_frame + 1;
          slot_credits <= slot_credits - 1 + int'(frame_in_credit);
        end else if (frame_in_credit) begin
          slot_credits <= slot_credits + 1;
        end
      end else begin
        if (frame_in_credit) begin
          slot_credits <= slot_credits + 1;
        end
        if (!input_gaps || ($urandom_range(3) != 0)) begin
          frame_in_valid <= 1'b1;
          frame_in_sof <= (send_beat == 0);
          frame_in_data <= frame_beats[send_frame*TILES+send_beat];
          send_beat <= send_beat + 1;
          if (send_beat == TILES - 1) begin
            sending <= 0;
            expected_queue.push_back(send_frame);
            sent_frames <= sent_frames + 1;
          end
        end
      end
    end
  end

  // RESULT CREDITS
  always @(posedge clk_core) begin
    result_out_credit <= 1'b0;
    if (!rst_core_n) begin
      granted <= 0;
      received <= 0;
    end else begin
      if ((granted - received < 8) && (!slow_credits || ($urandom_range(15) == 0))) begin
        result_out_credit <= 1'b1;
        granted <= granted + 1;
      end
      if (result_out_valid) begin
        received <= received + 1;
      end
    end
  end

  // UNKNOWN OUTPUTS
  // Control outputs must be known from the second cycle after each reset release on.
  always @(posedge clk_core) begin
    if (rst_core_n && !in_core_reset && $isunknown({frame_in_credit, result_out_valid})) begin
      $display("cycle %0d: unknown core-side control output", cycle);
      errors++;
    end
    if (result_out_valid && $isunknown({result_out_sof, result_out_data})) begin
      $display("cycle %0d: unknown result beat", cycle);
      errors++;
    end
  end

  always @(posedge clk_ring) begin
    if ((cycle > 500) && rst_ring_n && $isunknown(ring_out_valid)) begin
      $display("cycle %0d: unknown ring_out_valid", cycle);
      errors++;
    end
  end

  // CHECK
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_row <= 0;
      out_frames_since_reset <= 0;
    end else if (result_out_valid) begin
      int frame;
      if (expected_queue.size() == 0) begin
        $display("cycle %0d: output beat with no frame outstanding", cycle);
        errors++;
      end else begin
        frame = expected_queue[0];
        if (result_out_sof != (out_row == 0)) begin
          $display("cycle %0d: frame %0d row %0d: sof %0b", cycle, out_frames, out_row, result_out_sof);
          errors++;
        end
        if (result_out_data !== payload_rows[frame*PAYLOAD_ROWS+out_row]) begin
          $display("cycle %0d: frame %0d row %0d: got %016h, expected %016h", cycle, out_frames, out_row,
                   result_out_data, payload_rows[frame*PAYLOAD_ROWS+out_row]);
          errors++;
        end
        if (out_row == 0) begin
          first_beat_cycle.push_back(cycle);
        end
        if (out_row == PAYLOAD_ROWS - 1) begin
          out_row <= 0;
          out_frames <= out_frames + 1;
          out_frames_since_reset <= out_frames_since_reset + 1;
          void'(expected_queue.pop_front());
        end else begin
          out_row <= out_row + 1;
        end
      end
    end
  end

  // RING ACCESSES
  task automatic ring_access(input bit write, input logic [9:0] address, input logic [15:0] data,
                             output logic [15:0] value);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, write, 1'b0, 3'd0, address};
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    value = 16'hxxxx;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge clk_ring);
      if (ring_out_valid) begin
        if ((ring_out_data[15:14] != {1'b1, write}) || ring_out_data[13] || (ring_out_data[9:0] != address)) begin
          $display("ring: response header %04h to an access of %03h", ring_out_data, address);
          errors++;
        end
        @(posedge clk_ring);
        while (!ring_out_valid) begin
          @(posedge clk_ring);
        end
        value = ring_out_data;
        return;
      end
    end
    $display("ring: no response to an access of %03h", address);
    errors++;
  endtask

  // WEIGHTS
  // +weights=alternate loads the alternate weight set before the first frame.
  localparam logic [8*ALPHA_W-1:0] ALPHA_ALTERNATE = {4'd8, 4'd8, 4'd8, 4'd6, 4'd6, 4'd4, 4'd4, 4'd0};
  localparam logic [8*BETA_W-1:0] BETA_ALTERNATE = {3'd7, 3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1};

  initial begin
    string weights;
    logic [15:0] value;
    if ($value$plusargs("weights=%s", weights)) begin
      if (weights != "alternate") begin
        $display("unknown weight set %s", weights);
        $display("BENCH FAIL");
        $finish;
      end
      while (!rst_ring_n || !rst_core_n) begin
        @(posedge clk_ring);
      end
      repeat (4) @(posedge clk_ring);
      for (int h = 0; h < 8; h++) begin
        ring_access(1'b1, 10'(h), 16'(ALPHA_ALTERNATE[ALPHA_W*h +: ALPHA_W]), value);
        ring_access(1'b1, 10'(8 + h), 16'(BETA_ALTERNATE[BETA_W*h +: BETA_W]), value);
      end
      $display("cycle %0d: alternate weights written", cycle);
    end
    weights_ready = 1'b1;
  end

  // END OF RUN
  initial begin
    logic [15:0] frames_in;
    logic [15:0] frames_out;
    longint longest;
    int last;
    real period;
    do begin
      @(posedge clk_core);
    end while (!((cycle > 1000) && (next_frame == frames_to_run) && (sending == 0) && (expected_queue.size() == 0))
               && (cycle <= timeout));
    repeat (200) @(posedge clk_core);
    $display("cycle %0d: %0d of %0d frames checked", cycle, out_frames, frames_to_run);
    if (cycle > timeout) begin
      $display("timeout");
      errors++;
    end
    if ((core_reset_at < 0) && (out_frames != frames_to_run)) begin
      errors++;
    end

    ring_access(1'b0, 10'h010, 16'h0000, frames_in);
    ring_access(1'b0, 10'h011, 16'h0000, frames_out);
    $display("ring: FRAMES_IN %0d FRAMES_OUT %0d", frames_in, frames_out);
    if ((frames_in != 16'(sent_frames)) || (frames_out != 16'(out_frames_since_reset))) begin
      $display("ring: expected FRAMES_IN %0d FRAMES_OUT %0d", sent_frames, out_frames_since_reset);
      errors++;
    end

    // Two frames decode at once and alternate pass by pass, so consecutive frames leave seven and
    // nine passes apart. The period is the mean over an even number of intervals, taken where
    // the next frames are still waiting at the input.
    longest = 0;
    for (int k = 1; k < first_beat_cycle.size(); k++) begin
      longint interval;
      interval = first_beat_cycle[k] - first_beat_cycle[k-1];
      $display("frame %0d: first row at cycle %0d, %0d cycles after the previous frame", k, first_beat_cycle[k],
               interval);
    end
    last = frames_to_run - 3;
    if ((last - 2) % 2 == 1) begin
      last--;
    end
    if (input_gaps || slow_credits || (core_reset_at >= 0) || (frames_to_run < 9)) begin
      $display("period not measured: it needs at least 9 frames, no input gaps, credits at full rate and no reset");
    end else begin
      if (first_beat_cycle.size() <= last) begin
        $display("too few frames out to measure the period");
        errors++;
      end else begin
        for (int k = 3; k <= last; k++) begin
          longint interval;
          interval = first_beat_cycle[k] - first_beat_cycle[k-1];
          if (interval > longest) begin
            longest = interval;
          end
        end
        period = real'(first_beat_cycle[last] - first_beat_cycle[2]) / real'(last - 2);
        $display("steady state: %0.1f cycles a frame over frames 2 to %0d (limit %0d), longest interval %0d",
                 period, last, PERIOD_LIMIT, longest);
        if (period > real'(PERIOD_LIMIT)) begin
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
