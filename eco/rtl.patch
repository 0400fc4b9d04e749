--- a/rtl/jec_tile.sv
+++ b/rtl/jec_tile.sv
@@ -42,7 +42,6 @@
   logic [24:0][9:0]      region;
   logic [15:0][9:0]      ring;            // rows 0 and 4, then columns 0 and 4
   logic [8:0][9:0]       core;            // rows 1 to 3, row-major
-  logic [8:0]            core_overflow;
   logic                  tau;
   logic                  overflow_force;
 
@@ -105,12 +104,14 @@
   for (genvar row = 1; row < 4; row++) begin : g_core_row
     for (genvar column = 1; column < 4; column++) begin : g_core_column
       assign core[3 * row + column - 4] = region[5 * row + column];
-      assign core_overflow[3 * row + column - 4] = candidate_overflow[5 * row + column];
     end
   end
 
-  assign tau = ~|candidate_veto;
-  assign overflow_force = |core_overflow;
+  // OVERFLOW
+  // A saturated region anywhere in the window forces full scale, and its veto
+  // bit cannot be trusted, so a forced result reports tau 0.
+  assign overflow_force = |candidate_overflow;
+  assign tau = ~|candidate_veto & ~overflow_force;
 
   // DATAPATH
   jec_tile_median u_median (
