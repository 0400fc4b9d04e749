// Isolation gates on a stream trunk segment.
module jec_trunk_gate
  import jec_pkg::*;
(
  input  logic                 pass,
  input  logic [TREE_BITS-1:0] stream_in,
  output logic [TREE_BITS-1:0] stream_out
);

  assign stream_out = stream_in & {TREE_BITS{pass}};

endmodule
