// Sums, pileup subtraction and the sixteen tree features of a candidate.
module jec_tile_features (
  input  logic              stage5_clk,
  input  logic              feature_clk,
  input  logic [15:0][9:0]  ring,
  input  logic [8:0][9:0]   core,
  input  logic [8:0]        veto,
  input  logic [8:0]        position,
  input  logic [9:0]        density,
  output logic [15:0][11:0] feature,
  output logic [13:0]       subtracted
);

  function automatic logic [11:0] saturate(input logic [14:0] value);
    return (|value[14:12]) ? 12'hfff : value[11:0];
  endfunction

  logic [13:0]      core_sum_next;
  logic [13:0]      core_sum;

  logic [13:0]      scaled_density;
  logic [13:0]      subtracted_next;
  logic [3:0]       above_next;
  logic [9:0]       neighbour_next;
  logic [13:0]      row_sum;
  logic [12:0]      column_sum;
  logic [13:0]      ring_sum;
  logic [14:0]      window_sum;
  logic [3:0][11:0] quad_next;
  logic [3:0]       veto_next;

  logic [11:0]      core_feature;
  logic [9:0]       density_feature;
  logic [9:0]       centre;
  logic [9:0]       neighbour_max;
  logic [11:0]      ring_feature;
  logic [11:0]      window_feature;
  logic [3:0][11:0] quad;             // NW, NE, SW, SE
  logic [11:0]      row_feature;
  logic [11:0]      column_feature;
  logic [3:0]       above_count;
  logic [3:0]       veto_count;
  logic [8:0]       position_feature;

  // CORE SUM
  always_comb begin
    core_sum_next = '0;
    for (int index = 0; index < 9; index++) begin
      core_sum_next = core_sum_next + {4'd0, core[index]};
    end
  end

  always_ff @(posedge stage5_clk) begin
    core_sum <= core_sum_next;
  end

  // PILEUP SUBTRACTION
  assign scaled_density = {1'b0, density, 3'd0} + {4'd0, density};
  assign subtracted_next = (core_sum > scaled_density) ? core_sum - scaled_density : '0;

  // CORE SHAPE
  always_comb begin
    above_next = '0;
    neighbour_next = '0;
    for (int index = 0; index < 9; index++) begin
      if (core[index] > density) begin
        above_next = above_next + 4'd1;
      end
      if (index != 4 && core[index] > neighbour_next) begin
        neighbour_next = core[index];
      end
    end
  end

  // Sums of four regions stay below 4096, so they need no saturation
  assign quad_next[0] = {2'd0, core[0]} + {2'd0, core[1]} + {2'd0, core[3]} + {2'd0, core[4]};
  assign quad_next[1] = {2'd0, core[1]} + {2'd0, core[2]} + {2'd0, core[4]} + {2'd0, core[5]};
  assign quad_next[2] = {2'd0, core[3]} + {2'd0, core[4]} + {2'd0, core[6]} + {2'd0, core[7]};
  assign quad_next[3] = {2'd0, core[4]} + {2'd0, core[5]} + {2'd0, core[7]} + {2'd0, core[8]};

  // RING AND WINDOW SUMS
  always_comb begin
    row_sum = '0;
    column_sum = '0;
    for (int index = 0; index < 10; index++) begin
      row_sum = row_sum + {4'd0, ring[index]};
    end
    for (int index = 10; index < 16; index++) begin
      column_sum = column_sum + {3'd0, ring[index]};
    end
  end

  assign ring_sum = row_sum + {1'b0, column_sum};
  assign window_sum = {1'b0, ring_sum} + {1'b0, core_sum};

  // VETO COUNT
  always_comb begin
    veto_next = '0;
    for (int index = 0; index < 9; index++) begin
      veto_next = veto_next + {3'd0, veto[index]};
    end
  end

  // FEATURE REGISTER
  always_ff @(posedge feature_clk) begin
    subtracted <= subtracted_next;
    core_feature <= saturate({1'b0, core_sum});
    density_feature <= density;
    centre <= core[4];
    neighbour_max <= neighbour_next;
    ring_feature <= saturate({1'b0, ring_sum});
    window_feature <= saturate(window_sum);
    quad <= quad_next;
    row_feature <= saturate({1'b0, row_sum});
    column_feature <= saturate({2'd0, column_sum});
    above_count <= above_next;
    veto_count <= veto_next;
    position_feature <= position;
  end

  // f0 is saturated behind the register, which keeps all 14 bits for the accumulator
  assign feature[0] = saturate({1'b0, subtracted});
  assign feature[1] = core_feature;
  assign feature[2] = {2'd0, density_feature};
  assign feature[3] = {2'd0, centre};
  assign feature[4] = {2'd0, neighbour_max};
  assign feature[5] = ring_feature;
  assign feature[6] = window_feature;
  assign feature[10:7] = quad;
  assign feature[11] = row_feature;
  assign feature[12] = column_feature;
  assign feature[13] = {8'd0, above_count};
  assign feature[14] = {8'd0, veto_count};
  assign feature[15] = {3'd0, position_feature};

endmodule
