// Leaf sum, window context and rounded result of a candidate.
module jec_tile_accumulate (
  input  logic        accumulate_clk,
  input  logic        context_clk,
  input  logic        result_clk,
  input  logic        result_rst_n,
  input  logic        leaf_first,
  input  logic        sum_done,
  input  logic [15:0] leaf,
  input  logic [13:0] subtracted,
  input  logic        mark,
  input  logic        tau,
  input  logic [8:0]  position,
  input  logic        overflow_force,
  output logic [24:0] res_data
);

  logic [20:0] base;
  logic [20:0] sum;                 // quarter GeV, two's complement
  logic        context_mark;
  logic        context_tau;
  logic [8:0]  context_position;
  logic        context_force;
  logic [13:0] energy;

  // ACCUMULATE
  // The first tree starts from the subtracted energy in quarter GeV plus two
  // for rounding, so the next candidate can reuse the front of the tile.
  assign base = leaf_first ? {5'd0, subtracted, 2'b10} : sum;

  always_ff @(posedge accumulate_clk) begin
    sum <= base + {{5{leaf[15]}}, leaf};
  end

  // WINDOW CONTEXT
  always_ff @(posedge context_clk) begin
    context_mark <= mark;
    context_tau <= tau;
    context_position <= position;
    context_force <= overflow_force;
  end

  // ROUND AND SATURATE
  always_comb begin
    if (context_force) begin
      energy = 14'h3fff;
    end else if (sum[20]) begin
      energy = '0;
    end else if (|sum[19:16]) begin
      energy = 14'h3fff;
    end else begin
      energy = sum[15:2];
    end
  end

  always_ff @(posedge result_clk) begin
    if (!result_rst_n) begin
      res_data <= '0;
    end else if (sum_done) begin
      res_data <= {context_mark, context_tau, context_position, energy};
    end else begin
      res_data <= '0;
    end
  end

endmodule
