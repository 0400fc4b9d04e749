// SRAM macros that hold one tree of each ensemble per address.
module jec_tree_ram
  import jec_pkg::*;
(
  input  logic                 clk,
  input  logic [RAM_COUNT-1:0] enable,
  input  logic                 write,
  input  logic [5:0]           address,    // {ensemble, tree}
  input  logic [255:0]         write_data,
  output logic [TREE_BITS-1:0] read_data
);

  logic [RAM_COUNT*256-1:0] macro_data;

  // MACROS
  // The floorplan places the macros by name, so a change of depth edits this list
  initial assert (RAM_COUNT == 2);

  fakeram7_64x256 u_ram_0 (
    .rd_out(macro_data[255:0]),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable[0])
  );

  fakeram7_64x256 u_ram_1 (
    .rd_out(macro_data[511:256]),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable[1])
  );

  assign read_data = macro_data[TREE_BITS-1:0];

endmodule
