module core_tb;

  import fec_pkg::*;

  localparam int MAX_WORDS = 4096;
  localparam int TAKE_PERIOD = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic in_take;
  logic in_valid = 1'b0;
  logic [N*LLR_W-1:0] in_llr = '0;
  logic [BETA_W-1:0] in_beta = '0;
  logic in_hard = 1'b0;
  logic [TAG_W-1:0] in_tag = '0;
  logic out_valid;
  logic [1:0] out_quarter;
  logic [16*SYM_W-1:0] out_sym;
  logic [TAG_W-1:0] out_tag;

  fec_core dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_take     (in_take),
    .in_valid    (in_valid),
    .in_llr      (in_llr),
    .in_beta     (in_beta),
    .in_hard     (in_hard),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_quarter (out_quarter),
    .out_sym     (out_sym),
    .out_tag     (out_tag)
  );

  always #1 clk = ~clk;

  // VECTORS
  logic [N*LLR_W-1:0]   word_in [MAX_WORDS];
  logic [3:0]           word_ctl [MAX_WORDS];
  logic [N*SYM_W-1:0]   word_out [MAX_WORDS];
  int words;
  int errors = 0;

  function automatic int read_lines(input string path, input int kind);
    int fd;
    int count;
    string line;
    logic [N*LLR_W-1:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      return -1;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 1 || line.substr(0, 1) == "//" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        continue;
      end
      if (count >= MAX_WORDS) begin
        break;
      end
      case (kind)
        0: word_in[count] = value;
        1: word_ctl[count] = value[3:0];
        default: word_out[count] = value[N*SYM_W-1:0];
      endcase
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // EXPECTATIONS
  int expected [$];
  int take_cycle [$];
  int latency_min = 1 << 30;
  int latency_max = 0;
  int taken_words = 0;
  int checked_words = 0;
  int quarter_seen = 0;
  int burst_word = -1;

  // TAKE SCHEDULE
  // Mode 0 offers a codeword at every take, mode 1 leaves gaps and drives noise on an idle take.
  int mode = 0;
  int next_word = 0;
  int take_count = 0;
  int cycle_count = 0;
  int last_take = -1;

  always @(negedge clk) begin
    if (rst_n && in_take) begin
      logic offer;
      offer = next_word < words;
      if (mode == 1 && (take_count % 3 == 1 || take_count % 7 == 0)) begin
        offer = 1'b0;
      end
      take_count++;
      if (offer) begin
        in_valid <= 1'b1;
        in_llr <= word_in[next_word];
        in_beta <= word_ctl[next_word][2:0];
        in_hard <= word_ctl[next_word][3];
        in_tag <= TAG_W'(next_word);
        expected.push_back(next_word);
        take_cycle.push_back(cycle_count);
        next_word++;
      end else begin
        in_valid <= 1'b0;
        in_llr <= {12{32'hdeadbeef}};
        in_beta <= 3'd7;
        in_hard <= 1'b0;
        in_tag <= '1;
      end
    end else begin
      in_valid <= 1'b0;
      in_llr <= 'x;
      in_beta <= 'x;
      in_hard <= 1'bx;
      in_tag <= 'x;
    end
  end

  // TAKE PERIOD
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 0;
      last_take <= -1;
    end else begin
      cycle_count <= cycle_count + 1;
      if (in_take) begin
        if (last_take < 0 && cycle_count >= TAKE_PERIOD) begin
          $display("ERROR first take at cycle %0d after reset", cycle_count);
          errors++;
        end
        if (last_take >= 0 && cycle_count - last_take != TAKE_PERIOD) begin
          $display("ERROR take period %0d", cycle_count - last_take);
          errors++;
        end
        last_take <= cycle_count;
      end
      if (in_take !== 1'b0 && in_take !== 1'b1) begin
        $display("ERROR in_take unknown");
        errors++;
      end
      if (last_take >= 0 && cycle_count - last_take > TAKE_PERIOD) begin
        $display("ERROR no take for %0d cycles", cycle_count - last_take);
        errors++;
        last_take <= cycle_count;
      end
    end
  end

  // OUTPUT CHECK
  int latency;

  int reset_cycles = 0;

  // A synchronous reset clears the outputs at its first edge, so they are checked from the second.
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n) begin
      if (reset_cycles > 0 && out_valid !== 1'b0) begin
        $display("ERROR out_valid %b in reset", out_valid);
        errors++;
      end
    end else if (out_valid !== 1'b0) begin
      if (out_valid !== 1'b1) begin
        $display("ERROR out_valid unknown");
        errors++;
      end else if (out_quarter !== 2'(quarter_seen)) begin
        $display("ERROR quarter %0d where %0d was due", out_quarter, quarter_seen);
        errors++;
      end else begin
        if (quarter_seen == 0) begin
          if (expected.size() == 0) begin
            $display("ERROR output with no codeword outstanding, tag %h", out_tag);
            errors++;
            burst_word = -1;
          end else begin
            burst_word = expected.pop_front();
            latency = cycle_count - take_cycle.pop_front();
            latency_min = (latency < latency_min) ? latency : latency_min;
            latency_max = (latency > latency_max) ? latency : latency_max;
          end
        end
        if (burst_word >= 0) begin
          if (out_tag !== TAG_W'(burst_word)) begin
            $display("ERROR word %0d: tag %h", burst_word, out_tag);
            errors++;
          end
          for (int k = 0; k < 16; k++) begin
            logic [3:0] want;
            want = word_out[burst_word][(16*quarter_seen+k)*SYM_W +: SYM_W];
            if (out_sym[k*SYM_W +: SYM_W] !== want) begin
              if (errors < 20) begin
                $display("ERROR word %0d position %0d: %h where %h was due", burst_word, 16*quarter_seen + k, out_sym[k*SYM_W +: SYM_W], want);
              end
              errors++;
            end
          end
        end
        quarter_seen = (quarter_seen + 1) % 4;
        if (quarter_seen == 0) begin
          checked_words++;
        end
      end
    end else if (quarter_seen != 0) begin
      $display("ERROR burst broken after quarter %0d", quarter_seen - 1);
      errors++;
      quarter_seen = 0;
    end
  end

  // SEQUENCE
  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || quarter_seen != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %0d codewords never came out", expected.size());
      errors++;
    end
  endtask

  initial begin
    string dir;
    int lines_ctl;
    int lines_out;
    int half;
    if (!$value$plusargs("cases=%s", dir)) begin
      dir = "tests/cases";
    end
    words = read_lines({dir, "/core_in.hex"}, 0);
    lines_ctl = read_lines({dir, "/core_ctl.hex"}, 1);
    lines_out = read_lines({dir, "/core_out.hex"}, 2);
    if (words < 8 || lines_ctl != words || lines_out != words) begin
      $display("ERROR vectors: %0d inputs, %0d controls, %0d outputs", words, lines_ctl, lines_out);
      $display("BENCH FAIL");
      $finish;
    end
    half = words / 2;

    // Full rate over the first half.
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    while (next_word < half) begin
      @(posedge clk);
    end

    // Reset in mid-traffic: codewords in flight are dropped.
    repeat (100) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    expected.delete();
    take_cycle.delete();
    quarter_seen = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    take_count = 0;

    // Gaps over the rest, then the last codewords at full rate.
    mode = 1;
    while (next_word < words - 8) begin
      @(posedge clk);
    end
    mode = 0;
    while (next_word < words) begin
      @(posedge clk);
    end
    wait_drained(600);
    repeat (300) @(posedge clk);

    $display("latency from take to first quarter: %0d to %0d cycles", latency_min, latency_max);
    $display("%0d codewords checked, %0d errors", checked_words, errors);
    if (errors == 0 && checked_words > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
