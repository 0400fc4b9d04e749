// Stage valids, reset pipeline and clock gates of the tile.
module jec_tile_control
  import jec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cand_valid,
  output logic candidate_clk,
  output logic stage3_clk,
  output logic stage4_clk,
  output logic stage5_clk,
  output logic feature_clk,
  output logic tree_clk,
  output logic decision_clk,
  output logic leaf_clk,
  output logic accumulate_clk,
  output logic context_clk,
  output logic result_clk,
  output logic result_rst_n,
  output logic leaf_first,
  output logic sum_done,
  output logic res_valid
);

  logic       tile_clk;
  logic       tile_active;
  logic       reset_pending;

  logic       stage3_rst_n;
  logic       stage4_rst_n;
  logic       stage5_rst_n;
  logic       feature_rst_n;
  logic       decision_rst_n;
  logic       leaf_rst_n;
  logic       accumulate_rst_n;

  logic       candidate_valid;
  logic       stage3_valid;
  logic       stage4_valid;
  logic       stage5_valid;
  logic       window_active;    // features loaded, trees left to compare
  logic [4:0] tree_count;
  logic       last_tree;
  logic       decision_valid;
  logic       decision_first;
  logic       decision_last;
  logic       leaf_valid;
  logic       leaf_last;

  // ROOT GATE
  assign reset_pending = ~&{stage3_rst_n, stage4_rst_n, stage5_rst_n, feature_rst_n,
                            decision_rst_n, leaf_rst_n, accumulate_rst_n, result_rst_n};

  assign tile_active = cand_valid
                     | candidate_valid
                     | stage3_valid
                     | stage4_valid
                     | stage5_valid
                     | window_active
                     | decision_valid
                     | leaf_valid
                     | sum_done
                     | res_valid
                     | reset_pending;

  jec_clock_gate u_root_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (tile_active),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // RESET PIPELINE
  // Each stage leaves reset one cycle after the stage before it, in step with
  // a candidate that arrives in the first cycle after release.
  always_ff @(posedge tile_clk) begin
    stage3_rst_n <= rst_n;
    stage4_rst_n <= stage3_rst_n;
    stage5_rst_n <= stage4_rst_n;
    feature_rst_n <= stage5_rst_n;
    decision_rst_n <= feature_rst_n;
    leaf_rst_n <= decision_rst_n;
    accumulate_rst_n <= leaf_rst_n;
    result_rst_n <= accumulate_rst_n;
  end

  // FRONT VALIDS
  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= cand_valid;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!stage3_rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= candidate_valid;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!stage4_rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!stage5_rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  // TREE WINDOW
  assign last_tree = tree_count == 5'(TREE_COUNT - 1);

  always_ff @(posedge tile_clk) begin
    if (!feature_rst_n) begin
      window_active <= 1'b0;
      tree_count <= '0;
    end else if (stage5_valid) begin
      window_active <= 1'b1;
      tree_count <= '0;
    end else if (window_active) begin
      window_active <= !last_tree;
      tree_count <= tree_count + 5'd1;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!decision_rst_n) begin
      decision_valid <= 1'b0;
      decision_first <= 1'b0;
      decision_last <= 1'b0;
    end else begin
      decision_valid <= window_active;
      decision_first <= window_active & (tree_count == '0);
      decision_last <= window_active & last_tree;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!leaf_rst_n) begin
      leaf_valid <= 1'b0;
      leaf_first <= 1'b0;
      leaf_last <= 1'b0;
    end else begin
      leaf_valid <= decision_valid;
      leaf_first <= decision_first;
      leaf_last <= decision_last;
    end
  end

  // RESULT VALIDS
  always_ff @(posedge tile_clk) begin
    if (!accumulate_rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= leaf_last;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (!result_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= sum_done;
    end
  end

  // STAGE GATES
  jec_clock_gate u_candidate_gate (
    .clk         (tile_clk),
    .rst_n       (rst_n),
    .enable      (cand_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  jec_clock_gate u_stage3_gate (
    .clk         (tile_clk),
    .rst_n       (stage3_rst_n),
    .enable      (candidate_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  jec_clock_gate u_stage4_gate (
    .clk         (tile_clk),
    .rst_n       (stage4_rst_n),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  jec_clock_gate u_stage5_gate (
    .clk         (tile_clk),
    .rst_n       (stage5_rst_n),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  jec_clock_gate u_feature_gate (
    .clk         (tile_clk),
    .rst_n       (feature_rst_n),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (feature_clk)
  );

  // The tree register loads once more than the compares, for the leaves of the last tree
  jec_clock_gate u_tree_gate (
    .clk         (tile_clk),
    .rst_n       (feature_rst_n),
    .enable      (stage5_valid | window_active),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  jec_clock_gate u_decision_gate (
    .clk         (tile_clk),
    .rst_n       (decision_rst_n),
    .enable      (window_active),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  jec_clock_gate u_leaf_gate (
    .clk         (tile_clk),
    .rst_n       (leaf_rst_n),
    .enable      (decision_valid),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  jec_clock_gate u_accumulate_gate (
    .clk         (tile_clk),
    .rst_n       (accumulate_rst_n),
    .enable      (leaf_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  jec_clock_gate u_context_gate (
    .clk         (tile_clk),
    .rst_n       (accumulate_rst_n),
    .enable      (leaf_first),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  jec_clock_gate u_result_gate (
    .clk         (tile_clk),
    .rst_n       (result_rst_n),
    .enable      (sum_done | res_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

endmodule
