// Pruned Batcher network that finds the two middle values of the ring.
module jec_tile_median (
  input  logic             stage3_clk,
  input  logic             stage4_clk,
  input  logic             stage5_clk,
  input  logic [15:0][9:0] ring,
  output logic [9:0]       density        // (s[7] + s[8]) / 2
);

  // Odd-even merge sort of each half of eight, one layer per entry
  localparam int SPAN [1:6] = '{1, 2, 2, 4, 4, 4};
  localparam int STRIDE [1:6] = '{1, 2, 1, 4, 2, 1};

  function automatic bit lower_of_pair(input int span, input int stride, input int lane);
    int start;
    start = stride % span;
    return lane >= start
        && (lane - start) % (2 * stride) < stride
        && lane / (2 * span) == (lane + stride) / (2 * span);
  endfunction

  function automatic int partner(input int span, input int stride, input int lane);
    if (lower_of_pair(span, stride, lane)) begin
      return lane + stride;
    end
    if (lane >= stride && lower_of_pair(span, stride, lane - stride)) begin
      return lane - stride;
    end
    return lane;
  endfunction

  function automatic logic [9:0] lower(input logic [9:0] first, input logic [9:0] second);
    return (first <= second) ? first : second;
  endfunction

  function automatic logic [9:0] upper(input logic [9:0] first, input logic [9:0] second);
    return (first <= second) ? second : first;
  endfunction

  logic [15:0][9:0] sorted_four;        // groups of four in order
  logic [7:0][9:0]  middle_next;
  logic [7:0][9:0]  middle;             // lanes 4 to 11 after the halves meet
  logic [9:0]       lane6;
  logic [9:0]       lane7;
  logic [9:0]       lane8;
  logic [9:0]       lane9;
  logic [9:0]       lower_middle;
  logic [9:0]       upper_middle;

  // SORT HALVES
  for (genvar layer = 1; layer <= 6; layer++) begin : g_layer
    logic [15:0][9:0] source;
    logic [15:0][9:0] result;

    if (layer == 1) begin : g_ring
      assign source = ring;
    end else if (layer == 4) begin : g_registered
      assign source = sorted_four;
    end else begin : g_chained
      assign source = g_layer[layer - 1].result;
    end

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      localparam int OTHER = partner(SPAN[layer], STRIDE[layer], lane);
      if (OTHER > lane) begin : g_lower
        assign result[lane] = lower(source[lane], source[OTHER]);
      end else if (OTHER < lane) begin : g_upper
        assign result[lane] = upper(source[OTHER], source[lane]);
      end else begin : g_pass
        assign result[lane] = source[lane];
      end
    end
  end

  always_ff @(posedge stage3_clk) begin
    sorted_four <= g_layer[3].result;
  end

  // MERGE HALVES
  // Only the comparators that reach lanes 7 and 8 are kept, and each keeps
  // only the output that is used.
  for (genvar index = 0; index < 4; index++) begin : g_middle
    assign middle_next[index] = lower(g_layer[6].result[4 + index], g_layer[6].result[12 + index]);
    assign middle_next[4 + index] = upper(g_layer[6].result[index], g_layer[6].result[8 + index]);
  end

  always_ff @(posedge stage4_clk) begin
    middle <= middle_next;
  end

  assign lane6 = lower(middle[2], middle[6]);
  assign lane7 = lower(middle[3], middle[7]);
  assign lane8 = upper(middle[0], middle[4]);
  assign lane9 = upper(middle[1], middle[5]);

  assign lower_middle = lower(lane7, lane9);
  assign upper_middle = upper(lane6, lane8);

  // The last layer would only order s[7] and s[8], which their sum does not need
  always_ff @(posedge stage5_clk) begin
    density <= 10'(({1'b0, lower_middle} + {1'b0, upper_middle}) >> 1);
  end

endmodule
