// Tile partition that calibrates one jet candidate at a time.
module jec_tile
  import jec_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         scan_in,
  output logic                         scan_out,
  input  logic                         cand_valid,
  input  logic                         cand_mark,
  input  logic [249:0]                 cand_energy,
  input  logic [24:0]                  cand_overflow,
  input  logic [8:0]                   cand_veto,
  input  logic [8:0]                   cand_position,
  input  logic [jec_pkg::TREE_BITS-1:0] tree_stream,
  output logic                         res_valid,
  output logic [RESULT_BITS-1:0]       res_data
);

  logic candidate_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic feature_clk;
  logic tree_clk;
  logic decision_clk;
  logic leaf_clk;
  logic accumulate_clk;
  logic context_clk;
  logic result_clk;
  logic result_rst_n;
  logic leaf_first;
  logic sum_done;

  logic                  candidate_mark;
  logic [249:0]          candidate_energy;
  logic [24:0]           candidate_overflow;
  logic [8:0]            candidate_veto;
  logic [8:0]            candidate_position;

  logic [24:0][9:0]      region;
  logic [15:0][9:0]      ring;            // rows 0 and 4, then columns 0 and 4
  logic [8:0][9:0]       core;            // rows 1 to 3, row-major
  logic [8:0]            core_overflow;
  logic                  tau;
  logic                  overflow_force;

  logic [9:0]            density;
  logic [15:0][11:0]     feature;
  logic [13:0]           subtracted;
  logic [15:0]           leaf;

  // The chain is stitched after placement
  assign scan_out = 1'b0;

  jec_tile_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .candidate_clk  (candidate_clk),
    .stage3_clk     (stage3_clk),
    .stage4_clk     (stage4_clk),
    .stage5_clk     (stage5_clk),
    .feature_clk    (feature_clk),
    .tree_clk       (tree_clk),
    .decision_clk   (decision_clk),
    .leaf_clk       (leaf_clk),
    .accumulate_clk (accumulate_clk),
    .context_clk    (context_clk),
    .result_clk     (result_clk),
    .result_rst_n   (result_rst_n),
    .leaf_first     (leaf_first),
    .sum_done       (sum_done),
    .res_valid      (res_valid)
  );

  // CANDIDATE REGISTER
  always_ff @(posedge candidate_clk) begin
    candidate_mark <= cand_mark;
    candidate_energy <= cand_energy;
    candidate_overflow <= cand_overflow;
    candidate_veto <= cand_veto;
    candidate_position <= cand_position;
  end

  // REGION GROUPS
  // The candidate register holds until the next candidate, at least 24 cycles
  // later, so the feature and context stages read it directly.
  for (genvar index = 0; index < 25; index++) begin : g_region
    assign region[index] = candidate_energy[10 * index +: 10] | {10{candidate_overflow[index]}};
  end

  for (genvar column = 0; column < 5; column++) begin : g_ring_row
    assign ring[column] = region[column];
    assign ring[5 + column] = region[20 + column];
  end

  for (genvar row = 1; row < 4; row++) begin : g_ring_column
    assign ring[9 + row] = region[5 * row];
    assign ring[12 + row] = region[5 * row + 4];
  end

  for (genvar row = 1; row < 4; row++) begin : g_core_row
    for (genvar column = 1; column < 4; column++) begin : g_core_column
      assign core[3 * row + column - 4] = region[5 * row + column];
      assign core_overflow[3 * row + column - 4] = candidate_overflow[5 * row + column];
    end
  end

  assign tau = ~|candidate_veto;
  assign overflow_force = |core_overflow;

  // DATAPATH
  jec_tile_median u_median (
    .stage3_clk (stage3_clk),
    .stage4_clk (stage4_clk),
    .stage5_clk (stage5_clk),
    .ring       (ring),
    .density    (density)
  );

  jec_tile_features u_features (
    .stage5_clk  (stage5_clk),
    .feature_clk (feature_clk),
    .ring        (ring),
    .core        (core),
    .veto        (candidate_veto),
    .position    (candidate_position),
    .density     (density),
    .feature     (feature),
    .subtracted  (subtracted)
  );

  jec_tile_tree_eval u_tree_eval (
    .tree_clk     (tree_clk),
    .decision_clk (decision_clk),
    .leaf_clk     (leaf_clk),
    .tree_stream  (tree_stream),
    .feature      (feature),
    .leaf         (leaf)
  );

  jec_tile_accumulate u_accumulate (
    .accumulate_clk (accumulate_clk),
    .context_clk    (context_clk),
    .result_clk     (result_clk),
    .result_rst_n   (result_rst_n),
    .leaf_first     (leaf_first),
    .sum_done       (sum_done),
    .leaf           (leaf),
    .subtracted     (subtracted),
    .mark           (candidate_mark),
    .tau            (tau),
    .position       (candidate_position),
    .overflow_force (overflow_force),
    .res_data       (res_data)
  );

endmodule
