// Integrated clock gate, open while its domain is in reset.
module jec_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_open;

  // Opening the gate during reset lets every gated flop take its synchronous reset
  assign gate_open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_open),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
