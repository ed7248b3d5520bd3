// Shared sizes, formats and reset values of the decoder.
package fec_pkg;

  // SIZE
  localparam int CORES = 2;              // decoder cores per partition, 1 to 3
  localparam int PARTITIONS = 6;
  localparam int N = 64;                 // code length
  localparam int K = 57;                 // payload bits per codeword
  localparam int TILES = 256;            // tiles per frame
  localparam int PAYLOAD_ROWS = 57;      // output beats per frame

  // FORMATS
  localparam int SYM_W = 4;              // channel LLR and extrinsic, sign-magnitude
  localparam int LLR_W = 6;              // core LLR, sign-magnitude
  localparam int MAG_W = 5;
  localparam int PM_W = 11;              // path metric, saturating
  localparam logic [PM_W-1:0] PM_DEAD = '1;
  localparam int ALPHA_W = 4;            // eighths
  localparam int BETA_W = 3;
  localparam int TAG_W = 12;

  // CODE
  localparam logic [N-1:0] FROZEN = 64'h0000_0001_0001_0117;   // bits 0, 1, 2, 4, 8, 16, 32

  // RING
  localparam int RING_W = 16;

  // RESET VALUES
  localparam logic [8*ALPHA_W-1:0] ALPHA_RESET = {4'd8, 4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd0};
  localparam logic [8*BETA_W-1:0] BETA_RESET = {3'd7, 3'd7, 3'd6, 3'd5, 3'd4, 3'd4, 3'd3, 3'd2};

endpackage
