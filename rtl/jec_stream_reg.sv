// SRAM output register and leaf delay register of the tree stream.
module jec_stream_reg
  import jec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read_active,
  input  logic [TREE_BITS-1:0] read_data,
  output logic [TREE_BITS-1:0] tree_stream    // nodes of read e - 1, leaves of read e - 2
);

  logic                          read_done;
  logic                          leaf_shift;
  logic [TREE_BITS-1:0]          ram_word;
  logic [TREE_BITS-1:NODE_BITS]  leaf_delay;
  logic                          word_clk;
  logic                          leaf_clk;

  // LOAD ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      leaf_shift <= 1'b0;
    end else begin
      read_done <= read_active;
      leaf_shift <= read_done;
    end
  end

  // SRAM OUTPUT REGISTER
  jec_clock_gate u_word_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    ram_word <= read_data;
  end

  // LEAF DELAY REGISTER
  jec_clock_gate u_leaf_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(leaf_shift),
    .test_enable(scan_en),
    .gated_clk(leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_delay <= ram_word[TREE_BITS-1:NODE_BITS];
  end

  assign tree_stream = {leaf_delay, ram_word[NODE_BITS-1:0]};

endmodule
