// Extrinsic writer: collects a tile group from the cores and writes it back into X.
module part_writer
  import fec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [CORES-1:0] out_valid,
  input  logic [CORES-1:0][1:0] out_quarter,
  input  logic [CORES-1:0][16*SYM_W-1:0] out_sym,
  input  logic [CORES-1:0][TAG_W-1:0] out_tag,

  output logic write,
  output logic [1:0] write_slot,
  output logic [7:0] write_address,
  output logic [63:0] write_data,

  output logic group_written,                    // with the last tile write of a group
  output logic [1:0] group_written_slot
);

  // COLLECT
  logic [3:0][3:0][16*SYM_W-1:0] buffer;         // codeword q, quarter, position 16 quarter + k at [4k+3:4k]
  logic [3:0][3:0] bank_enable;
  logic [3:0][16*SYM_W-1:0] bank_data;
  logic [3:0][3:0] bank_clock;
  logic [4:0] received;
  logic [4:0] arriving;
  logic [4:0] received_next;
  logic tag_seen;
  logic [TAG_W-1:0] arriving_tag;
  logic [TAG_W-1:0] group_tag;

  // WRITE
  logic writing;
  logic [3:0] tile;
  logic [1:0] tag_slot;
  logic [2:0] tag_h;
  logic [3:0] tag_group;
  logic [3:0][3:0][SYM_W-1:0] tile_codewords;   // codeword q, position 4 tile + k
  logic [63:0] tile_data;

  always_comb begin
    bank_enable = '0;
    bank_data = '0;
    arriving = 5'd0;
    tag_seen = 1'b0;
    arriving_tag = '0;
    for (int c = 0; c < CORES; c++) begin
      if (out_valid[c]) begin
        bank_enable[out_tag[c][1:0]][out_quarter[c]] = 1'b1;
        bank_data[out_tag[c][1:0]] = bank_data[out_tag[c][1:0]] | out_sym[c];
        arriving = arriving + 5'd1;
        if (!tag_seen) begin
          arriving_tag = out_tag[c];
        end
        tag_seen = 1'b1;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_codeword
    for (genvar k = 0; k < 4; k++) begin : g_quarter
      clock_gate u_gate (
        .clk     (clk),
        .enable  (bank_enable[q][k]),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (bank_clock[q][k])
      );

      logic [16*SYM_W-1:0] bank;

      always_ff @(posedge bank_clock[q][k]) begin
        bank <= bank_data[q];
      end

      assign buffer[q][k] = bank;
    end
  end

  // A group is complete after its sixteen quarters, whichever cores they come from.
  assign received_next = received + arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 5'd0;
    end else if (received_next == 5'd16) begin
      received <= 5'd0;
    end else begin
      received <= received_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_seen) begin
      group_tag <= arriving_tag;
    end
  end

  // TILE WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      tile <= 4'd0;
    end else if (!writing && (received_next == 5'd16) && tag_seen) begin
      writing <= 1'b1;
      tile <= 4'd0;
    end else if (writing) begin
      tile <= tile + 4'd1;
      if (tile == 4'd15) begin
        writing <= 1'b0;
      end
    end
  end

  assign {tag_slot, tag_h, tag_group} = group_tag[10:2];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        tile_codewords[q][k] = buffer[q][tile[3:2]][SYM_W*(4*tile[1:0]+k) +: SYM_W];
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        tile_data[SYM_W*(4*r+c) +: SYM_W] = tag_h[0] ? tile_codewords[c][r] : tile_codewords[r][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      group_written <= 1'b0;
    end else begin
      write <= writing;
      group_written <= writing && (tile == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= tag_slot;
    write_address <= tag_h[0] ? {tile, tag_group} : {tag_group, tile};
    write_data <= tile_data;
  end

  assign group_written_slot = write_slot;

endmodule
