// Output register at the notch edge of cycle 35.
module jec_output_stage
  import jec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sched_valid,
  input  logic [3:1]                    sched_tile,
  input  logic [6:0]                    hub_valid,     // lower 0 to 3, upper 0 to 2
  input  logic [6:0][RESULT_BITS-1:0]   hub_data,
  output logic                          res_valid,
  output logic [RESULT_BITS-1:0]        res_data
);

  logic [1:0]             group;
  logic                   upper;
  logic [6:0]             pick;
  logic                   valid_next;
  logic [RESULT_BITS-1:0] data_next;
  logic                   data_clk;

  // HUB SELECT
  assign group = sched_tile[3:2];
  assign upper = sched_tile[1] && group != 2'd3;

  always_comb begin
    for (int hub = 0; hub < 4; hub++) begin
      pick[hub] = sched_valid && hub_valid[hub] && group == 2'(hub) && !upper;
    end
    for (int hub = 0; hub < 3; hub++) begin
      pick[4 + hub] = sched_valid && hub_valid[4 + hub] && group == 2'(hub) && upper;
    end
  end

  always_comb begin
    data_next = '0;
    for (int hub = 0; hub < 7; hub++) begin
      data_next = data_next | (hub_data[hub] & {RESULT_BITS{pick[hub]}});
    end
  end

  assign valid_next = pick != '0;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_next;
    end
  end

  jec_clock_gate u_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid_next || res_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= data_next;
    end
  end

endmodule
