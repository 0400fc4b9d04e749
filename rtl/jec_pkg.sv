// Sizes shared by the tile and the top.
package jec_pkg;

  localparam int TREE_DEPTH = 4;
  localparam int TREE_COUNT = 24;
  localparam int NODE_COUNT = (1 << TREE_DEPTH) - 1;
  localparam int LEAF_COUNT = 1 << TREE_DEPTH;
  localparam int TREE_BITS = 16 * (NODE_COUNT + LEAF_COUNT);
  localparam int NODE_BITS = 16 * NODE_COUNT;
  localparam int RAM_COUNT = (TREE_BITS + 255) / 256;
  localparam int TILE_COUNT = 16;
  localparam int SCAN_CHAINS = 24;
  localparam int RESULT_BITS = 25;

endpackage
