// Transpose store: three slots of a channel array C and an extrinsic array X.
module part_store (
  input  logic clk,

  input  logic rx_write,
  input  logic [1:0] rx_slot,
  input  logic [7:0] rx_address,
  input  logic [63:0] rx_data,

  input  logic combiner_read,
  input  logic combiner_read_x,
  input  logic [1:0] combiner_slot,
  input  logic [7:0] combiner_address,
  output logic [63:0] combiner_c_data,     // two cycles after the read, zero without one
  output logic [63:0] combiner_x_data,

  input  logic writer_write,
  input  logic [1:0] writer_slot,
  input  logic [7:0] writer_address,
  input  logic [63:0] writer_data,

  input  logic drain_read,
  input  logic [1:0] drain_slot,
  input  logic [7:0] drain_address,
  output logic [63:0] drain_data           // two cycles after the read
);

  logic [2:0] c_enable;
  logic [2:0] c_write;
  logic [7:0] c_address [3];
  logic [63:0] c_write_data [3];
  logic [63:0] c_read_data [3];

  logic [2:0] x_enable;
  logic [2:0] x_write;
  logic [7:0] x_address [3];
  logic [63:0] x_read_data [3];

  logic [2:0][1:0] combiner_c_select;
  logic [2:0][1:0] combiner_x_select;
  logic [2:0][1:0] drain_select;

  // PORT SELECT
  // The states of a slot keep the users of one array apart, and the combiner never reads
  // an X array in a cycle where the writer writes it, so no arbitration is needed here.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      c_write[s] = rx_write && (rx_slot == 2'(s));
      c_enable[s] = c_write[s] || (combiner_read && (combiner_slot == 2'(s)));
      c_address[s] = c_write[s] ? rx_address : combiner_address;
      c_write_data[s] = rx_data;

      x_write[s] = writer_write && (writer_slot == 2'(s));
      x_enable[s] = x_write[s]
                    || (combiner_read_x && (combiner_slot == 2'(s)))
                    || (drain_read && (drain_slot == 2'(s)));
      if (x_write[s]) begin
        x_address[s] = writer_address;
      end else if (drain_read && (drain_slot == 2'(s))) begin
        x_address[s] = drain_address;
      end else begin
        x_address[s] = combiner_address;
      end
    end
  end

  // MACROS
  sram_256x64 u_c_0 (
    .clk          (clk),
    .chip_enable  (c_enable[0]),
    .write_enable (c_write[0]),
    .address      (c_address[0]),
    .write_data   (c_write_data[0]),
    .read_data    (c_read_data[0])
  );

  sram_256x64 u_c_1 (
    .clk          (clk),
    .chip_enable  (c_enable[1]),
    .write_enable (c_write[1]),
    .address      (c_address[1]),
    .write_data   (c_write_data[1]),
    .read_data    (c_read_data[1])
  );

  sram_256x64 u_c_2 (
    .clk          (clk),
    .chip_enable  (c_enable[2]),
    .write_enable (c_write[2]),
    .address      (c_address[2]),
    .write_data   (c_write_data[2]),
    .read_data    (c_read_data[2])
  );

  sram_256x64 u_x_0 (
    .clk          (clk),
    .chip_enable  (x_enable[0]),
    .write_enable (x_write[0]),
    .address      (x_address[0]),
    .write_data   (writer_data),
    .read_data    (x_read_data[0])
  );

  sram_256x64 u_x_1 (
    .clk          (clk),
    .chip_enable  (x_enable[1]),
    .write_enable (x_write[1]),
    .address      (x_address[1]),
    .write_data   (writer_data),
    .read_data    (x_read_data[1])
  );

  sram_256x64 u_x_2 (
    .clk          (clk),
    .chip_enable  (x_enable[2]),
    .write_enable (x_write[2]),
    .address      (x_address[2]),
    .write_data   (writer_data),
    .read_data    (x_read_data[2])
  );

  // READ DATA SELECT
  // One-hot selects, two cycles after the read, so that an array that was not read (X in
  // half-iteration 0) gives zero data.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      combiner_c_select[s] <= {combiner_c_select[s][0], combiner_read && (combiner_slot == 2'(s))};
      combiner_x_select[s] <= {combiner_x_select[s][0], combiner_read_x && (combiner_slot == 2'(s))};
      drain_select[s] <= {drain_select[s][0], drain_read && (drain_slot == 2'(s))};
    end
  end

  always_comb begin
    combiner_c_data = '0;
    combiner_x_data = '0;
    drain_data = '0;
    for (int s = 0; s < 3; s++) begin
      combiner_c_data = combiner_c_data | ({64{combiner_c_select[s][1]}} & c_read_data[s]);
      combiner_x_data = combiner_x_data | ({64{combiner_x_select[s][1]}} & x_read_data[s]);
      drain_data = drain_data | ({64{drain_select[s][1]}} & x_read_data[s]);
    end
  end

endmodule
