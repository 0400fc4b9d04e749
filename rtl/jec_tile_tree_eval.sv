// Tree register, node compares and leaf select, one tree a cycle.
module jec_tile_tree_eval
  import jec_pkg::*;
(
  input  logic                 tree_clk,
  input  logic                 decision_clk,
  input  logic                 leaf_clk,
  input  logic [TREE_BITS-1:0] tree_stream,
  input  logic [15:0][11:0]    feature,
  output logic [15:0]          leaf
);

  logic [TREE_BITS-1:0]  tree;
  logic [NODE_COUNT-1:0] goes_right;
  logic [NODE_COUNT-1:0] decision;
  logic [15:0]           reached [NODE_COUNT + LEAF_COUNT];   // leaf reached from each node

  always_ff @(posedge tree_clk) begin
    tree <= tree_stream;
  end

  // NODE COMPARES
  for (genvar node = 0; node < NODE_COUNT; node++) begin : g_node
    logic [3:0]  feature_index;
    logic [11:0] threshold;
    assign feature_index = tree[16 * node + 12 +: 4];
    assign threshold = tree[16 * node +: 12];
    assign goes_right[node] = feature[feature_index] > threshold;
  end

  always_ff @(posedge decision_clk) begin
    decision <= goes_right;
  end

  // LEAF SELECT
  // The stream carries the leaves one tree behind the nodes, so the leaf bits
  // of the tree register belong to the decisions taken a cycle earlier.
  for (genvar index = 0; index < LEAF_COUNT; index++) begin : g_leaf
    assign reached[NODE_COUNT + index] = tree[16 * (NODE_COUNT + index) +: 16];
  end

  for (genvar node = 0; node < NODE_COUNT; node++) begin : g_path
    assign reached[node] = decision[node] ? reached[2 * node + 2] : reached[2 * node + 1];
  end

  always_ff @(posedge leaf_clk) begin
    leaf <= reached[0];
  end

endmodule
