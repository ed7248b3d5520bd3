// List decoder core: four codewords decoded at once, interleaved over four pipeline stages.
module fec_core (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic in_take,
  input  logic in_valid,
  input  logic [fec_pkg::N*fec_pkg::LLR_W-1:0] in_llr,
  input  logic [fec_pkg::BETA_W-1:0] in_beta,
  input  logic in_hard,
  input  logic [fec_pkg::TAG_W-1:0] in_tag,
  output logic out_valid,
  output logic [1:0] out_quarter,
  output logic [16*fec_pkg::SYM_W-1:0] out_sym,
  output logic [fec_pkg::TAG_W-1:0] out_tag
);

  import fec_pkg::*;

  localparam int ARRAY_W = 372;        // A5 to A1 of one path
  localparam int PSUM_W = 63;          // PS5 to PS0 of one path
  localparam int FINAL_STEP = 57;
  localparam int LOAD_STEP = 63;
  localparam logic [7:0] TAKE_PHASE = 8'd62;

  // STEP CONTROL
  typedef struct packed {
    logic [4:0] top;                   // one-hot: level written by the top stage, 5 down to 1
    logic       first;
    logic       from_level3;
    logic       from_level2;
    logic       odd;
    logic       pair;
    logic [5:0] level;                 // one-hot: partial-sum level completed by the decided bit
    logic       final_slot;
    logic       load;
  } control_t;

  // Target bit of each step: step 0 descends to bit 0, steps 1 to 57 are the decision slots
  // and the rest are idle. A pair is named by its frozen bit.
  function automatic logic [63:0][5:0] target_table();
    logic [63:0][5:0] table_out;
    int step;
    table_out = '0;
    step = 1;
    for (int b = 2; b < 64; b++) begin
      if (fec_pkg::FROZEN[b] || !fec_pkg::FROZEN[b-1]) begin
        table_out[step] = 6'(b);
        step++;
      end
    end
    return table_out;
  endfunction

  localparam logic [63:0][5:0] TARGET = target_table();

  function automatic control_t step_control(input logic [5:0] step);
    control_t   control;
    logic [5:0] target;
    logic [5:0] info;
    logic       active;
    control = '0;
    info = '0;
    target = TARGET[step];
    active = (step != 6'd0) && (step <= 6'(FINAL_STEP));
    control.first = step == 6'd0;
    control.final_slot = step == 6'(FINAL_STEP);
    control.load = step == 6'(LOAD_STEP);
    if (control.first) begin
      control.top = 5'b10000;
      control.from_level3 = 1'b1;
      control.from_level2 = 1'b1;
    end
    if (active) begin
      control.pair = FROZEN[target];
      control.odd = target[0];
      info = target + 6'(control.pair);
      for (int t = 1; t < 6; t++) begin
        control.top[t-1] = ((target & 6'((1 << t) - 1)) == 6'd0) && target[t];
      end
      control.from_level3 = (target[2:0] == 3'b000);
      control.from_level2 = (target[1:0] == 2'b00);
      for (int s = 0; s < 6; s++) begin
        control.level[s] = (info[s] == 1'b0) && ((info & 6'((1 << s) - 1)) == 6'((1 << s) - 1));
      end
    end
    return control;
  endfunction

  // LANE STATE
  typedef struct packed {
    logic                          valid;
    logic [TAG_W-1:0]              tag;
    logic [BETA_W-1:0]             beta;
    logic                          hard;
    logic [N-1:0][LLR_W-1:0]       rprime;
    logic [3:0][ARRAY_W-1:0]       arrays;
    logic [3:0][PSUM_W-1:0]        psum;
  } lane_t;

  logic [7:0]              cycle;
  logic [7:0]              cycle_next;
  logic [5:0]              step_next;
  control_t                upper_control;

  lane_t                   survivor_q;       // S to D1
  logic [3:0][PM_W-1:0]    survivor_pm_q;
  lane_t                   upper_q;          // D1 to D2
  logic [3:0][PM_W-1:0]    upper_pm_q;
  control_t                upper_control_q;
  lane_t                   lower_q;          // D2 to M
  logic [3:0][PM_W-1:0]    lower_pm_q;
  logic [3:0][5:0]         lower_frozen_q;
  logic [3:0][5:0]         lower_info_q;
  control_t                lower_control_q;
  lane_t                   metric_q;         // M to S
  logic [7:0][PM_W-1:0]    candidate_metric_q;
  logic [3:0]              candidate_hard_q;
  control_t                metric_control_q;

  lane_t                   upper_next;
  lane_t                   lower_next;
  lane_t                   metric_next;
  lane_t                   survivor_next;
  logic [3:0][ARRAY_W-1:0] upper_arrays;
  logic [3:0][ARRAY_W-1:0] lower_arrays;
  logic [3:0][PSUM_W-1:0]  metric_psum;
  logic [3:0][ARRAY_W-1:0] survivor_arrays;
  logic [3:0][PSUM_W-1:0]  survivor_psum;
  logic [3:0][5:0]         leaf_frozen;
  logic [3:0][5:0]         leaf_info;
  logic [7:0][PM_W-1:0]    candidate_metric;
  logic [3:0]              candidate_hard;
  logic [3:0][PM_W-1:0]    survivor_pm;
  logic [3:0]              decision;

  logic                    take_clk;
  logic                    take_valid_q;
  logic [N-1:0][LLR_W-1:0] take_llr_q;
  logic [BETA_W-1:0]       take_beta_q;
  logic                    take_hard_q;
  logic [TAG_W-1:0]        take_tag_q;

  // SCHEDULE
  // The lane in D1 at cycle c is c mod 4 and runs step c/4 - 16 (c mod 4), so the four lanes
  // reach step 63 in S 1 to 4 cycles after the take pulses at c mod 64 = 62.
  assign cycle_next = rst_n ? cycle + 8'd1 : 8'd0;
  assign step_next = cycle_next[7:2] - {cycle_next[1:0], 4'b0000};

  always_ff @(posedge clk) begin
    cycle <= cycle_next;
    upper_control <= step_control(step_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_take <= 1'b0;
    end else begin
      in_take <= cycle_next[5:0] == TAKE_PHASE[5:0];
    end
  end

  // INPUT HOLD
  // A codeword waits here for its lane, which passes S at step 63 one to four cycles later.
  clock_gate u_take_gate (
    .clk     (clk),
    .enable  (in_take),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_llr_q <= in_llr;
    take_beta_q <= in_beta;
    take_hard_q <= in_hard;
    take_tag_q <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid_q <= 1'b0;
    end else if (in_take) begin
      take_valid_q <= in_valid;
    end
  end

  // D1
  always_comb begin
    upper_next = survivor_q;
    upper_next.arrays = upper_arrays;
  end

  for (genvar p = 0; p < 4; p++) begin : g_upper
    core_upper_descent u_upper (
      .top     (upper_control.top),
      .first   (upper_control.first),
      .rprime  (survivor_q.rprime),
      .a5      (survivor_q.arrays[p][371:180]),
      .a4      (survivor_q.arrays[p][179:84]),
      .a3      (survivor_q.arrays[p][83:36]),
      .a2      (survivor_q.arrays[p][35:12]),
      .a1      (survivor_q.arrays[p][11:0]),
      .ps5     (survivor_q.psum[p][62:31]),
      .ps4     (survivor_q.psum[p][30:15]),
      .ps3     (survivor_q.psum[p][14:7]),
      .ps2     (survivor_q.psum[p][6:3]),
      .ps1     (survivor_q.psum[p][2:1]),
      .a5_next (upper_arrays[p][371:180]),
      .a4_next (upper_arrays[p][179:84]),
      .a3_next (upper_arrays[p][83:36]),
      .a2_next (upper_arrays[p][35:12]),
      .a1_next (upper_arrays[p][11:0])
    );
  end

  always_ff @(posedge clk) begin
    upper_q <= upper_next;
    upper_pm_q <= survivor_pm_q;
    upper_control_q <= upper_control;
    if (!rst_n) begin
      upper_q.valid <= 1'b0;
    end
  end

  // D2
  always_comb begin
    lower_next = upper_q;
    lower_next.arrays = lower_arrays;
  end

  for (genvar p = 0; p < 4; p++) begin : g_lower
    assign lower_arrays[p][371:36] = upper_q.arrays[p][371:36];
    core_lower_descent u_lower (
      .from_level3 (upper_control_q.from_level3),
      .from_level2 (upper_control_q.from_level2),
      .odd         (upper_control_q.odd),
      .pair        (upper_control_q.pair),
      .a3          (upper_q.arrays[p][83:36]),
      .a2          (upper_q.arrays[p][35:12]),
      .a1          (upper_q.arrays[p][11:0]),
      .ps0         (upper_q.psum[p][0]),
      .a2_next     (lower_arrays[p][35:12]),
      .a1_next     (lower_arrays[p][11:0]),
      .leaf_frozen (leaf_frozen[p]),
      .leaf_info   (leaf_info[p])
    );
  end

  always_ff @(posedge clk) begin
    lower_q <= lower_next;
    lower_pm_q <= upper_pm_q;
    lower_frozen_q <= leaf_frozen;
    lower_info_q <= leaf_info;
    lower_control_q <= upper_control_q;
    if (!rst_n) begin
      lower_q.valid <= 1'b0;
    end
  end

  // M
  core_metric u_metric (
    .first       (lower_control_q.first),
    .pair        (lower_control_q.pair),
    .pm          (lower_pm_q),
    .leaf_frozen (lower_frozen_q),
    .leaf_info   (lower_info_q),
    .metric      (candidate_metric),
    .hard_info   (candidate_hard)
  );

  always_comb begin
    metric_next = lower_q;
    metric_next.psum = metric_psum;
  end

  for (genvar p = 0; p < 4; p++) begin : g_partial_sum
    core_partial_sum u_partial_sum (
      .clear     (lower_control_q.first),
      .pair      (lower_control_q.pair),
      .level     (lower_control_q.level),
      .psum      (lower_q.psum[p]),
      .psum_next (metric_psum[p])
    );
  end

  always_ff @(posedge clk) begin
    metric_q <= metric_next;
    candidate_metric_q <= candidate_metric;
    candidate_hard_q <= candidate_hard;
    metric_control_q <= lower_control_q;
    if (!rst_n) begin
      metric_q.valid <= 1'b0;
    end
  end

  // S
  core_survivor #(
    .ARRAY_W (ARRAY_W)
  ) u_survivor (
    .metric       (candidate_metric_q),
    .hard_info    (candidate_hard_q),
    .level        (metric_control_q.level),
    .arrays_in    (metric_q.arrays),
    .psum_in      (metric_q.psum),
    .arrays_out   (survivor_arrays),
    .psum_out     (survivor_psum),
    .pm_out       (survivor_pm),
    .decision_out (decision)
  );

  // A lane that passes step 63 takes the held codeword, or falls idle when none was offered.
  always_comb begin
    survivor_next.arrays = survivor_arrays;
    survivor_next.psum = survivor_psum;
    survivor_next.valid = metric_q.valid;
    survivor_next.tag = metric_q.tag;
    survivor_next.beta = metric_q.beta;
    survivor_next.hard = metric_q.hard;
    survivor_next.rprime = metric_q.rprime;
    if (metric_control_q.load) begin
      survivor_next.valid = take_valid_q;
      survivor_next.tag = take_tag_q;
      survivor_next.beta = take_beta_q;
      survivor_next.hard = take_hard_q;
      survivor_next.rprime = take_llr_q;
    end
  end

  always_ff @(posedge clk) begin
    survivor_q <= survivor_next;
    survivor_pm_q <= survivor_pm;
    if (!rst_n) begin
      survivor_q.valid <= 1'b0;
    end
  end

  // SOFT OUTPUT
  core_soft_output u_soft_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (metric_q.valid & metric_control_q.final_slot),
    .psum        (survivor_psum),
    .decision    (decision),
    .pm          (survivor_pm),
    .rprime      (metric_q.rprime),
    .beta        (metric_q.beta),
    .hard        (metric_q.hard),
    .tag         (metric_q.tag),
    .out_valid   (out_valid),
    .out_quarter (out_quarter),
    .out_sym     (out_sym),
    .out_tag     (out_tag)
  );

endmodule
