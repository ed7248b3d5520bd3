// Shifts a random pattern through every scan chain of a gate-level netlist and checks each chain output.
`ifndef SCAN_DUT
`define SCAN_DUT karpathos_fec
`endif

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_CHAIN = 65536;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int first_known [CHAINS];
  int first_miss [CHAINS];
  bit from_x;
  int seed;
  int cycles;
  int failures;

  // Functional inputs stay open, so in four states they are X and must not reach a chain.
  `SCAN_DUT dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run at the 10 ns shift period, in phase.
  task automatic shift_edge();
    #5ns;
    clk_core = 1'b1;
    clk_ring = 1'b1;
    #5ns;
  endtask

  initial begin
    // CHAIN LENGTHS
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length[k]) || length[k] < 1 || length[k] > MAX_CHAIN) begin
        $fatal(1, "scan_shift_tb: +length%0d is missing or out of range", k);
      end
      cycles = (length[k] + PATTERN_BITS > cycles) ? length[k] + PATTERN_BITS : cycles;
    end
    from_x = $test$plusargs("from_x");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // PATTERN
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < PATTERN_BITS; i++) begin
        pattern[k][i] = $urandom_range(1, 0);
      end
      matched[k] = 0;
      mismatched[k] = 0;
      unknown[k] = 0;
      first_known[k] = -1;
      first_miss[k] = -1;
    end

    // SHIFT
    // The input for edge n + 1 is set while both clocks are low. After edge e the
    // output of a chain of length L shows input bit e - L, inverted when L is odd,
    // because every SDFH flop passes its scan input on through QN.
    scan_en = 1'b1;
    #20ns;
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = (n < PATTERN_BITS) ? pattern[k][n] : 1'b0;
      end
      shift_edge();
      for (int k = 0; k < CHAINS; k++) begin
        int edge_count;
        int bit_index;
        edge_count = n + 1;
        bit_index = edge_count - length[k];
        if (scan_out[k] !== 1'bx && scan_out[k] !== 1'bz && first_known[k] < 0) begin
          first_known[k] = edge_count;
        end
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          if (scan_out[k] === 1'bx || scan_out[k] === 1'bz) begin
            unknown[k]++;
            if (first_miss[k] < 0) first_miss[k] = bit_index;
          end else if (scan_out[k] === (pattern[k][bit_index] ^ length[k][0])) begin
            matched[k]++;
          end else begin
            mismatched[k]++;
            if (first_miss[k] < 0) first_miss[k] = bit_index;
          end
        end
      end
      clk_core = 1'b0;
      clk_ring = 1'b0;
    end

    // RESULTS
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      bit early;
      early = from_x && first_known[k] >= 0 && first_known[k] < length[k];
      if (matched[k] == PATTERN_BITS && !early) begin
        $display("SCAN chain %0d length %0d: %0d of %0d bits after %0d edges, first known output after edge %0d",
                 k, length[k], matched[k], PATTERN_BITS, length[k], first_known[k]);
      end else begin
        failures++;
        $display("SCAN chain %0d length %0d: FAIL, %0d bits match, %0d differ, %0d unknown, first miss at bit %0d, first known output after edge %0d",
                 k, length[k], matched[k], mismatched[k], unknown[k], first_miss[k], first_known[k]);
        if (early) begin
          $display("SCAN chain %0d: the output was known before the pattern could arrive, so the chain is shorter than %0d", k, length[k]);
        end
      end
    end
    $display("SCAN %0d chains, %0d shift cycles at 10 ns, %0d failing", CHAINS, cycles, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
