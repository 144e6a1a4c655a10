package ssa_pkg;

  // pe rows per tile
  localparam int ROWS = 8;

  localparam int TILES = 4;
  localparam int COLUMNS = 4;
  localparam int LANES = 16;
  localparam int SLOTS = 4;
  localparam int SAMPLES = 32;
  localparam int INPUT_BLOCKS = 4;
  localparam int BLOCKS_PER_BUFFER = 32;

  localparam int ACT_WIDTH = 8;
  localparam int WEIGHT_WIDTH = 8;
  localparam int PSUM_WIDTH = 20;
  localparam int ACC_WIDTH = 32;

  // register port
  localparam int REVISION = 1;
  localparam logic [15:0] ID_CODE = 16'h5353;

endpackage
