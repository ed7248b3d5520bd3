// Drain: reads the decoded frame from X and sends its payload rows against credits.
module part_drain
  import fec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic drain_valid,                      // head frame is in the drain state
  input  logic [1:0] drain_slot,
  output logic drain_done,                       // last beat of the frame sent

  output logic read,
  output logic [1:0] read_slot,
  output logic [7:0] read_address,
  input  logic [63:0] read_data,                 // two cycles after the read

  input  logic credit,                           // room for one more beat
  output logic send_valid,
  output logic send_sof,
  output logic [63:0] send_data
);

  logic active;
  logic sending;
  logic reading;
  logic [3:0] tile_row;
  logic [3:0] tile;
  logic [1:0] row;
  logic first_row;
  logic [6:0] credits;
  logic [1:0] pipe_valid;
  logic land;
  logic row_clock;
  logic [3:0][N-1:0] rows;                       // the four rows of the tile row, bit 0 of each symbol
  logic [N-1:0] row_bits;
  logic [N-1:0] payload;
  logic [3:0] frozen_rows;
  logic frozen_row;
  logic send;
  logic row_done;

  // TILE ROW READS
  assign read = reading;
  assign read_address = {tile_row, tile};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 2'b00;
    end else begin
      pipe_valid <= {pipe_valid[0], reading};
    end
  end

  assign land = pipe_valid[1];

  // Tiles land in column order, so the row buffer shifts a tile in from the top. Once a row
  // is sent or skipped the rows move down, and the row to send is always row 0.
  clock_gate u_gate (
    .clk     (clk),
    .enable  (land || row_done),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (land) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          rows[r][60+c] <= read_data[SYM_W*(4*r+c)];
        end
        rows[r][59:0] <= rows[r][63:4];
      end
    end else begin
      rows[0] <= rows[1];
      rows[1] <= rows[2];
      rows[2] <= rows[3];
    end
  end

  // PAYLOAD ROWS
  always_ff @(posedge clk) begin
    if (land && !reading && !pipe_valid[0]) begin
      for (int r = 0; r < 4; r++) begin
        frozen_rows[r] <= FROZEN[{tile_row, 2'(r)}];
      end
    end else if (row_done) begin
      frozen_rows <= {1'b0, frozen_rows[3:1]};
    end
  end

  assign row_bits = rows[0];
  assign frozen_row = frozen_rows[0];

  always_comb begin
    int b;
    b = 0;
    payload = '0;
    for (int j = 0; j < N; j++) begin
      if (!FROZEN[j]) begin
        payload[b] = row_bits[j];
        b = b + 1;
      end
    end
  end

  assign send = sending && !frozen_row && (credits != 7'd0);
  assign row_done = sending && (frozen_row || (credits != 7'd0));
  assign send_valid = send;
  assign send_sof = send && first_row;
  assign send_data = payload;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      sending <= 1'b0;
      drain_done <= 1'b0;
      tile_row <= 4'd0;
      tile <= 4'd0;
      row <= 2'd0;
      first_row <= 1'b1;
    end else begin
      drain_done <= 1'b0;
      if (!active) begin
        if (drain_valid && !drain_done) begin
          active <= 1'b1;
          reading <= 1'b1;
          read_slot <= drain_slot;
          tile_row <= 4'd0;
          tile <= 4'd0;
          first_row <= 1'b1;
        end
      end else begin
        if (reading) begin
          tile <= tile + 4'd1;
          if (tile == 4'd15) begin
            reading <= 1'b0;
          end
        end
        if (land && !reading && !pipe_valid[0]) begin
          sending <= 1'b1;
          row <= 2'd0;
        end
        if (row_done) begin
          row <= row + 2'd1;
          if (send) begin
            first_row <= 1'b0;
          end
          if (row == 2'd3) begin
            sending <= 1'b0;
            tile_row <= tile_row + 4'd1;
            if (tile_row == 4'd15) begin
              active <= 1'b0;
              drain_done <= 1'b1;
            end else begin
              reading <= 1'b1;
              tile <= 4'd0;
            end
          end
        end
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 7'd0;
    end else if (credit && !send) begin
      credits <= credits + 7'd1;
    end else if (!credit && send) begin
      credits <= credits - 7'd1;
    end
  end

endmodule
