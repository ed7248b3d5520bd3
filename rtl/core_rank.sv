// Ranks eight candidate metrics and names the candidate of each of the first four ranks.
module core_rank (
  input  logic [7:0][10:0] metric,
  output logic [3:0][7:0]  survivor    // one-hot over candidates, one row per rank
);

  logic [7:0][7:0] precedes;           // [a][b]: candidate a precedes candidate b
  logic [7:0][2:0] ahead;              // candidates ahead, counted to 7

  // PAIRWISE ORDER
  // Equal metrics go to the lower index, so one comparison serves both directions.
  always_comb begin
    precedes = '0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        precedes[a][b] = metric[a] <= metric[b];
        precedes[b][a] = ~precedes[a][b];
      end
    end
  end

  // RANK
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      ahead[c] = '0;
      for (int a = 0; a < 8; a++) begin
        ahead[c] = ahead[c] + 3'(precedes[a][c]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        survivor[r][c] = ahead[c] == 3'(r);
      end
    end
  end

endmodule
