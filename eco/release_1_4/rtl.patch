diff -ru a/rtl/jec_ahb_slave.sv b/rtl/jec_ahb_slave.sv
--- a/rtl/jec_ahb_slave.sv	2026-12-22 04:55:19.569398242 +0000
+++ b/rtl/jec_ahb_slave.sv	2026-12-22 04:55:19.576283221 +0000
@@ -54,7 +54,7 @@
   // REGISTERS AND COMMIT STATE
   logic       active;
   logic       in_use;             // ensemble of the last switch that the core acknowledged
-  logic       switch_check;       // after a reset of both domains, until a switch is acknowledged
+  logic       switch_check;       // after a short reset of both domains, until a switch is acknowledged
   logic [3:0] error;
   logic [1:0] full;
   logic       write_buffer;
@@ -76,7 +76,10 @@
   logic       switch_start;
   logic       both_reset;
   logic       commit_kept;        // a commit handed to the core outlasts this fabric reset
-  logic [2:0] quiet;              // edges left before a request after a reset of both domains
+  logic [4:0] reset_history;      // both_reset at the last five hclk edges
+  logic       quiet;              // a reset of both domains at one of those edges
+  logic       long_reset;         // this edge and the four before all in a reset of both domains
+  logic       zero_taken;         // a long reset of both domains since hresetn fell
   logic       hold_refused;
   logic       channel_rest;
   logic       next_serve_buffer;
@@ -272,9 +275,9 @@
   // an acknowledge left over from before a reset of both domains cannot complete
   // it. A switch goes ahead of every commit sealed after its CTRL write.
   assign channel_rest = (!commit_request && !releasing && !acknowledge_sync) || release_done;
-  assign switch_start = hresetn && quiet == '0 && channel_rest && switch_needed;
+  assign switch_start = hresetn && !quiet && channel_rest && switch_needed;
   assign next_serve_buffer = commit_release ? !serve_buffer : serve_buffer;
-  assign request_start = hresetn && quiet == '0 && channel_rest && !switch_needed &&
+  assign request_start = hresetn && !quiet && channel_rest && !switch_needed &&
                          (full[next_serve_buffer] || (seal_done && write_buffer == next_serve_buffer));
 
   // A fabric reset alone lets a request that the core may already be serving
@@ -286,11 +289,20 @@
   assign commit_kept = commit_flight && !commit_release;
 
   always_ff @(posedge hclk) begin
-    if (both_reset) begin
-      quiet <= 3'd5;
-    end else if (quiet != '0) begin
-      quiet <= quiet - 3'd1;
-    end
+    reset_history <= {reset_history[3:0], both_reset};
+  end
+
+  assign quiet = reset_history != '0;
+
+  // A reset of both domains at five edges in a row needs no switch to
+  // ensemble 0. CORE_RESET at the fifth shows the core in reset at a clk edge
+  // no earlier than 2 hclk less 1 clk cycles after the first, late enough to
+  // load the cleared switch_ensemble through its synchronizer, and no request
+  // can reach the core until hresetn rises.
+  assign long_reset = both_reset && reset_history[3:0] == 4'hF;
+
+  always_ff @(posedge hclk) begin
+    zero_taken <= !hresetn && (zero_taken || long_reset);
   end
 
   always_ff @(posedge hclk) begin
@@ -338,7 +350,7 @@
     if (both_reset) begin
       switch_ensemble <= 1'b0;
       in_use <= 1'b0;
-      switch_check <= 1'b1;
+      switch_check <= !(long_reset || zero_taken);
     end else begin
       if (switch_start) begin
         switch_ensemble <= active;
