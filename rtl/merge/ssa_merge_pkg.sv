package ssa_merge_pkg;

  import ssa_pkg::*;

  // two lanes share a bank
  localparam int BANKS = LANES / 2;

  // four partial sums need two more bits
  localparam int SUM_WIDTH = PSUM_WIDTH + 2;

  // {lane bit, slot[1:0], sample[4:1]}
  localparam int ADDRESS_WIDTH = 7;

  // two samples of one lane
  localparam int WORD_WIDTH = 2 * ACC_WIDTH;

  localparam int BEAT_WIDTH = 4 * ACC_WIDTH;

endpackage
