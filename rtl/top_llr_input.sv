// West-edge LLR port registers and the two-entry skid buffer behind them.
module top_llr_input (
  input  logic clk_core,
  input  logic rst_n,
  input  logic rst_port_n,      // core reset port of the top, read by the checks alone
  input  logic scan_en,
  input  logic llr_in_valid,
  input  logic llr_in_sof,
  input  logic [63:0] llr_in_data,
  output logic llr_in_ready,
  output logic head_valid,           // oldest beat not yet taken
  output logic head_sof,
  output logic [63:0] head_data,
  input  logic head_take
);

  logic port_valid;
  logic port_sof;
  logic [63:0] port_data;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic write_pointer;
  logic read_pointer;
  logic [1:0][64:0] entries;           // {sof, data}
  logic stored;
  logic [1:0] entry_clk;

  // PORT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= llr_in_valid & llr_in_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    port_sof <= llr_in_sof;
    port_data <= llr_in_data;
  end

  // HEAD
  // The port register is the head whenever the skid buffer is empty, so a stream passes without a bubble.
  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign head_sof = (skid_count != 2'd0) ? entries[read_pointer][64] : port_sof;
  assign head_data = (skid_count != 2'd0) ? entries[read_pointer][63:0] : port_data;

  // OCCUPANCY
  // Every beat of the port register is written at the write pointer, which moves on only when the
  // beat was not taken straight away. This keeps the take decision out of the clock gate enables.
  assign stored = port_valid & ~((skid_count == 2'd0) & head_take);

  always_comb begin
    skid_count_next = skid_count;
    if (port_valid && !head_take) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!port_valid && head_take) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Ready is raised only when the buffer will be empty, which leaves one entry for the beat
  // in the port register and one for the beat taken in the cycle that ready falls.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      llr_in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      write_pointer <= write_pointer ^ stored;
      read_pointer <= read_pointer ^ (head_take & (skid_count != 2'd0));
      llr_in_ready <= (skid_count_next == 2'd0);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [64:0] entry;

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (port_valid & (write_pointer == 1'(i))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= {port_sof, port_data};
    end

    assign entries[i] = entry;
  end

  // CHECKS
  // rst_n reaches this unit from the reset port through six registers that start at random,
  // so a check also waits until the port itself has been high for seven samples.
  property after_reset(check);
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
      (rst_port_n && $past(rst_port_n, 1) && $past(rst_port_n, 2) && $past(rst_port_n, 3)
        && $past(rst_port_n, 4) && $past(rst_port_n, 5) && $past(rst_port_n, 6)) |-> check;
  endproperty

  skid_no_overflow: assert property (after_reset(!((skid_count == 2'd2) && port_valid)));
  take_only_head: assert property (after_reset(!(head_take && !head_valid)));

endmodule
