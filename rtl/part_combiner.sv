// Input combiner: reads a tile group, forms R' and hands its four codewords to the cores.
module part_combiner
  import fec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic pass_valid,                       // next pass offered by the control
  input  logic [1:0] pass_slot,
  input  logic [2:0] pass_h,
  input  logic [ALPHA_W-1:0] pass_alpha,
  input  logic [BETA_W-1:0] pass_beta,
  output logic pass_take,

  input  logic writer_write,
  input  logic [1:0] writer_slot,

  output logic read,
  output logic read_x,
  output logic [1:0] read_slot,
  output logic [7:0] read_address,
  input  logic [63:0] c_data,
  input  logic [63:0] x_data,

  input  logic [CORES-1:0] in_take,
  output logic [CORES-1:0] in_valid,
  output logic [CORES-1:0][N*LLR_W-1:0] in_llr,
  output logic [BETA_W-1:0] in_beta,
  output logic in_hard,
  output logic [CORES-1:0][TAG_W-1:0] in_tag
);

  // PASS
  logic pass_active;
  logic [1:0] run_slot;
  logic [2:0] run_h;
  logic [ALPHA_W-1:0] run_alpha;
  logic [BETA_W-1:0] run_beta;
  logic [3:0] next_group;

  // GROUP IN FLIGHT OR HELD
  logic group_start;
  logic in_flight;
  logic reading;
  logic [3:0] tile;
  logic [1:0] group_slot;
  logic [2:0] group_h;
  logic [3:0] group_index;
  logic [ALPHA_W-1:0] group_alpha;
  logic [BETA_W-1:0] group_beta;

  // READ PIPELINE
  logic issue;
  logic [1:0] pipe_valid;
  logic [1:0][3:0] pipe_tile;
  logic weigh_valid;
  logic [3:0] weigh_tile;
  logic [15:0][SYM_W-1:0] weigh_r;              // channel LLR, sign-magnitude
  logic [15:0] weigh_sign;                       // alpha W, rounded, sign-magnitude
  logic [15:0][3:0] weigh_mag;
  logic [15:0][LLR_W-1:0] combined;              // R' in tile symbol order
  logic [15:0][LLR_W-1:0] bank_data;             // R' in codeword order, q major
  logic place_valid;
  logic [3:0] place_tile;
  logic [15:0][LLR_W-1:0] place_data;

  // HOLD
  logic [15:0][15:0][LLR_W-1:0] hold;            // tile t, codeword q, position 4t+k at [4q+k]
  logic [15:0] bank_clock;
  logic hold_full;
  logic [1:0] next_q;
  logic take_pulse;
  logic last_take;

  // HAND-OUT
  assign take_pulse = in_take[0];
  assign last_take = take_pulse && hold_full && (32'(next_q) + CORES >= 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      next_q <= 2'd0;
    end else begin
      if (place_valid && (place_tile == 4'd15)) begin
        hold_full <= 1'b1;
      end else if (last_take) begin
        hold_full <= 1'b0;
      end
      if (last_take) begin
        next_q <= 2'd0;
      end else if (take_pulse && hold_full) begin
        next_q <= 2'(32'(next_q) + CORES);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      logic [2:0] q;
      q = 3'(next_q) + 3'(c);
      in_valid[c] = hold_full && (q < 3'd4);
      in_tag[c] = TAG_W'({group_slot, group_h, group_index, q[1:0]});
      for (int t = 0; t < 16; t++) begin
        for (int k = 0; k < 4; k++) begin
          in_llr[c][(4*t+k)*LLR_W +: LLR_W] = hold[t][4*q[1:0]+k];
        end
      end
    end
  end

  assign in_beta = group_beta;
  assign in_hard = (group_h == 3'd7);

  // PASS SEQUENCE
  assign pass_take = !pass_active && pass_valid;
  assign group_start = pass_active && !in_flight && (!hold_full || last_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      next_group <= 4'd0;
    end else begin
      if (pass_take) begin
        pass_active <= 1'b1;
        next_group <= 4'd0;
      end else if (group_start) begin
        next_group <= next_group + 4'd1;
        if (next_group == 4'd15) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_take) begin
      run_slot <= pass_slot;
      run_h <= pass_h;
      run_alpha <= pass_alpha;
      run_beta <= pass_beta;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      group_slot <= run_slot;
      group_h <= run_h;
      group_index <= next_group;
      group_alpha <= run_alpha;
      group_beta <= run_beta;
    end
  end

  // TILE READS
  // A read waits while the writer writes the same X array, because the macros have one port.
  assign issue = reading && !(writer_write && (writer_slot == group_slot));
  assign read = issue;
  assign read_x = issue && (group_h != 3'd0);
  assign read_slot = group_slot;
  assign read_address = group_h[0] ? {tile, group_index} : {group_index, tile};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      reading <= 1'b0;
      tile <= 4'd0;
    end else begin
      if (group_start) begin
        in_flight <= 1'b1;
        reading <= 1'b1;
        tile <= 4'd0;
      end else begin
        if (issue) begin
          tile <= tile + 4'd1;
          if (tile == 4'd15) begin
            reading <= 1'b0;
          end
        end
        if (place_valid && (place_tile == 4'd15)) begin
          in_flight <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 2'b00;
      weigh_valid <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[0], issue};
      weigh_valid <= pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_tile[0] <= tile;
    pipe_tile[1] <= pipe_tile[0];
    weigh_tile <= pipe_tile[1];
  end

  // WEIGHTED EXTRINSIC
  // alpha W / 8 rounds half up, so a negative product rounds with 3 and a positive one with 4.
  // X is not read in half-iteration 0, and the store then returns W = 0.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      logic w_sign;
      logic [2:0] w_mag;
      logic [6:0] product;
      logic [6:0] rounded;
      w_sign = x_data[SYM_W*i+3];
      w_mag = x_data[SYM_W*i +: 3];
      product = 7'(group_alpha) * 7'(w_mag);
      rounded = product + 7'd4 - 7'(w_sign);
      weigh_r[i] <= c_data[SYM_W*i +: SYM_W];
      weigh_sign[i] <= w_sign;
      weigh_mag[i] <= rounded[6:3];
    end
  end

  // R' = R + alpha W
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic r_sign;
      logic [3:0] r_mag;
      logic result_sign;
      logic [4:0] result_mag;
      r_sign = weigh_r[i][3];
      r_mag = {1'b0, weigh_r[i][2:0]};
      if (r_sign == weigh_sign[i]) begin
        result_sign = r_sign;
        result_mag = 5'(r_mag) + 5'(weigh_mag[i]);
      end else if (r_mag >= weigh_mag[i]) begin
        result_sign = r_sign;
        result_mag = 5'(r_mag - weigh_mag[i]);
      end else begin
        result_sign = weigh_sign[i];
        result_mag = 5'(weigh_mag[i] - r_mag);
      end
      combined[i] = {result_sign && (result_mag != 5'd0), result_mag};
    end
  end

  // A column pass takes codeword q from tile column q, a row pass from tile row q.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        bank_data[4*q+k] = group_h[0] ? combined[4*k+q] : combined[4*q+k];
      end
    end
  end

  // The tile is registered once more before the hold banks, because every bit fans out to all
  // sixteen of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= weigh_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_tile <= weigh_tile;
    place_data <= bank_data;
  end

  for (genvar t = 0; t < 16; t++) begin : g_bank
    clock_gate u_gate (
      .clk     (clk),
      .enable  (place_valid && (place_tile == 4'(t))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (bank_clock[t])
    );

    logic [15:0][LLR_W-1:0] bank;

    always_ff @(posedge bank_clock[t]) begin
      bank <= place_data;
    end

    assign hold[t] = bank;
  end

endmodule
