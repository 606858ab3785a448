// Ambriz-ERC shared constants

package erc_pkg;

  localparam int NORM_LANES = 8;

  localparam int LANES = 32;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int MISS_ENTRIES = 16;
  localparam int REPLAY_DEPTH = 128;
  localparam int TABLES = 16;

endpackage
