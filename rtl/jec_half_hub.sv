// Candidate, stream, reset and result registers of the tiles on one row channel.
module jec_half_hub
  import jec_pkg::*;
#(
  parameter int TILES = 2,
  parameter int FIRST_TILE = 0
) (
  input  logic                              clk,
  input  logic                              hub_rst_n,
  input  logic                              scan_en,
  input  logic                              cand_valid,
  input  logic [3:0]                        cand_tile,
  input  logic                              cand_mark,
  input  logic [249:0]                      cand_energy,
  input  logic [24:0]                       cand_overflow,
  input  logic [8:0]                        cand_veto,
  input  logic [8:0]                        cand_position,
  input  logic                              stream_window,
  input  logic [TREE_BITS-1:0]              stream_in,
  input  logic                              sched_valid,
  input  logic [3:0]                        sched_tile,
  input  logic [TILES-1:0]                  tile_res_valid,
  input  logic [TILES-1:0][RESULT_BITS-1:0] tile_res_data,
  output logic                              tile_rst_n,
  output logic [TILES-1:0]                  tile_cand_valid,
  output logic                              tile_cand_mark,
  output logic [249:0]                      tile_cand_energy,
  output logic [24:0]                       tile_cand_overflow,
  output logic [8:0]                        tile_cand_veto,
  output logic [8:0]                        tile_cand_position,
  output logic [TREE_BITS-1:0]              tile_stream,
  output logic                              result_valid,
  output logic [RESULT_BITS-1:0]            result_data
);

  logic [TILES-1:0]       cand_hit;
  logic [TILES-1:0]       take;
  logic [RESULT_BITS-1:0] taken_data;
  logic                   cand_clk;
  logic                   stream_clk;
  logic                   result_clk;

  // TILE DECODE
  always_comb begin
    taken_data = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      cand_hit[tile] = cand_valid && cand_tile == 4'(FIRST_TILE + tile);
      take[tile] = sched_valid && sched_tile == 4'(FIRST_TILE + tile);
      taken_data = taken_data | (tile_res_data[tile] & {RESULT_BITS{take[tile]}});
    end
  end

  // RESET AND VALIDS
  always_ff @(posedge clk) begin
    tile_rst_n <= hub_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      tile_cand_valid <= '0;
      result_valid <= 1'b0;
    end else begin
      tile_cand_valid <= cand_hit;
      result_valid <= (take & tile_res_valid) != '0;
    end
  end

  // CANDIDATE REGISTER
  jec_clock_gate u_cand_gate (
    .clk(clk),
    .rst_n(hub_rst_n),
    .enable(cand_hit != '0),
    .test_enable(scan_en),
    .gated_clk(cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    tile_cand_mark <= cand_mark;
    tile_cand_energy <= cand_energy;
    tile_cand_overflow <= cand_overflow;
    tile_cand_veto <= cand_veto;
    tile_cand_position <= cand_position;
  end

  // STREAM REGISTER
  jec_clock_gate u_stream_gate (
    .clk(clk),
    .rst_n(hub_rst_n),
    .enable(stream_window),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    tile_stream <= stream_in;
  end

  // RESULT REGISTER
  jec_clock_gate u_result_gate (
    .clk(clk),
    .rst_n(hub_rst_n),
    .enable(take != '0),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= taken_data;
  end

endmodule
