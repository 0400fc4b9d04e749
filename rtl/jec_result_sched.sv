// Delay line of accepted tiles that names the result due at each stage.
module jec_result_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       accept_valid,
  input  logic [3:0] accept_tile,
  output logic       window_valid,       // cycle 3
  output logic [1:0] window_group,
  output logic       hub_valid,          // cycle 33
  output logic [3:0] hub_tile,
  output logic       output_valid,       // cycle 34
  output logic [3:1] output_tile
);

  localparam int LENGTH = 34;

  logic [LENGTH:1]      line_valid;
  logic [LENGTH-1:1][3:0] line_tile;
  logic [3:1]             last_tile;       // the output stage needs the hub only
  logic                 in_flight;
  logic                 line_clk;

  // DELAY LINE
  assign in_flight = accept_valid || line_valid != '0;

  jec_clock_gate u_line_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(in_flight),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LENGTH-1:1], accept_valid};
    end
  end

  always_ff @(posedge line_clk) begin
    line_tile <= {line_tile[LENGTH-2:1], accept_tile};
    last_tile <= line_tile[LENGTH-1][3:1];
  end

  // TAPS
  assign window_valid = line_valid[3];
  assign window_group = line_tile[3][3:2];
  assign hub_valid = line_valid[33];
  assign hub_tile = line_tile[33];
  assign output_valid = line_valid[34];
  assign output_tile = last_tile;

endmodule
