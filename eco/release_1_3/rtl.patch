diff -ru a/rtl/jec_ahb_slave.sv b/rtl/jec_ahb_slave.sv
--- a/rtl/jec_ahb_slave.sv	2026-12-22 00:45:18.017663705 +0000
+++ b/rtl/jec_ahb_slave.sv	2026-12-22 00:45:18.021957346 +0000
@@ -16,12 +16,12 @@
   output logic                 ahb_hresp,
   output logic [31:0]          ahb_hrdata,
   input  logic [2:0]           event_flag,          // synchronized core events
-  input  logic                 in_use,              // synchronized core status
-  input  logic                 busy,
+  input  logic                 busy,                // synchronized core status
   input  logic                 core_reset,
   input  logic                 commit_acknowledge,  // core clock
-  output logic                 active,
+  output logic                 switch_ensemble,     // ensemble of the last switch sent
   output logic                 commit_request,
+  output logic                 commit_switch,       // the request is a switch, not a word
   output logic                 commit_buffer,
   output logic [1:0]           commit_macro,
   output logic [5:0]           commit_address,
@@ -52,6 +52,9 @@
   logic [4:0] data_tree;
 
   // REGISTERS AND COMMIT STATE
+  logic       active;
+  logic       in_use;             // ensemble of the last switch that the core acknowledged
+  logic       switch_check;       // after a reset of both domains, until a switch is acknowledged
   logic [3:0] error;
   logic [1:0] full;
   logic       write_buffer;
@@ -65,6 +68,15 @@
   logic       release_done;
   logic [1:0] buffer_free;
   logic       commit_pending;
+  logic       message_flight;
+  logic       commit_flight;
+  logic       commit_release;
+  logic       switch_needed;
+  logic       switch_pending;
+  logic       switch_start;
+  logic       both_reset;
+  logic       commit_kept;        // a commit handed to the core outlasts this fabric reset
+  logic [2:0] quiet;              // edges left before a request after a reset of both domains
   logic       hold_refused;
   logic       channel_rest;
   logic       next_serve_buffer;
@@ -94,9 +106,14 @@
   assign seal_done = lane_done && data_lane[2:0] == 3'd7;
   assign next_write_buffer = seal_done ? !write_buffer : write_buffer;
   assign release_done = releasing && !acknowledge_sync;
-  assign buffer_free[0] = !full[0] || (release_done && !serve_buffer);
-  assign buffer_free[1] = !full[1] || (release_done && serve_buffer);
+  assign message_flight = commit_request || releasing;
+  assign commit_flight = message_flight && !commit_switch;
+  assign commit_release = release_done && !commit_switch;
+  assign buffer_free[0] = !full[0] || (commit_release && !serve_buffer);
+  assign buffer_free[1] = !full[1] || (commit_release && serve_buffer);
   assign commit_pending = full != '0;
+  assign switch_needed = active != in_use || switch_check;
+  assign switch_pending = switch_needed || (commit_request && commit_switch);
   assign seal_target = {data_lane[4:3], !active, data_tree};
 
   // WORD MASK
@@ -191,7 +208,7 @@
     ahb_hrdata = '0;
     if (read_select[0]) ahb_hrdata = ID_VALUE;
     if (read_select[1]) ahb_hrdata = {31'd0, active};
-    if (read_select[2]) ahb_hrdata = {27'd0, core_reset, busy, commit_pending, active != in_use, in_use};
+    if (read_select[2]) ahb_hrdata = {27'd0, core_reset, busy, commit_pending, switch_pending, in_use};
     if (read_select[3]) ahb_hrdata = {28'd0, error};
   end
 
@@ -199,11 +216,13 @@
   assign error_clear = data_error_write && ahb_hready ? ahb_hwdata[3:0] : 4'd0;
   assign refused_write = (transfer && ahb_hwrite && refused) || hold_refused;
 
-  // A fabric reset alone keeps the ensemble that the core is using, since the
-  // other one may never have been loaded
+  // A fabric reset alone takes the ensemble of the last switch sent, which the
+  // core uses or will use, since the other one may never have been loaded
+  assign both_reset = !hresetn && core_reset;
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      active <= in_use && !core_reset;
+      active <= switch_ensemble && !core_reset;
       error <= '0;
     end else begin
       if (data_ctrl_write && ahb_hready) begin
@@ -215,8 +234,8 @@
   end
 
   // STAGING BUFFERS
-  // The gates are not opened by the fabric reset, because the core may still be
-  // writing a word from these buffers when it comes
+  // The gates are not opened by the fabric reset, because a commit handed to the
+  // core before it is still written from its buffer
   for (genvar buffer = 0; buffer < 2; buffer++) begin : staging
     for (genvar lane = 0; lane < 8; lane++) begin : lanes
       logic        lane_clk;
@@ -248,32 +267,57 @@
     end
   end
 
-  // COMMIT REQUEST
+  // COMMIT AND SWITCH REQUESTS
   // A request rises only with request and synchronized acknowledge both low, so
-  // an acknowledge left over from before a fabric reset cannot complete it
+  // an acknowledge left over from before a reset of both domains cannot complete
+  // it. A switch goes ahead of every commit sealed after its CTRL write.
   assign channel_rest = (!commit_request && !releasing && !acknowledge_sync) || release_done;
-  assign next_serve_buffer = release_done ? !serve_buffer : serve_buffer;
-  assign request_start = channel_rest && (full[next_serve_buffer] || (seal_done && write_buffer == next_serve_buffer));
+  assign switch_start = hresetn && quiet == '0 && channel_rest && switch_needed;
+  assign next_serve_buffer = commit_release ? !serve_buffer : serve_buffer;
+  assign request_start = hresetn && quiet == '0 && channel_rest && !switch_needed &&
+                         (full[next_serve_buffer] || (seal_done && write_buffer == next_serve_buffer));
+
+  // A fabric reset alone lets a request that the core may already be serving
+  // run to rest, and keeps the buffer of a commit in it. Only a reset of both
+  // domains clears the handshake. CORE_RESET lags rst_n, so the core may still
+  // take the cleared request, and no request rises until the acknowledge that
+  // it may raise has shown: 3 clk and 3 hclk edges, under 5 hclk cycles in the
+  // clock range.
+  assign commit_kept = commit_flight && !commit_release;
 
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (both_reset) begin
+      quiet <= 3'd5;
+    end else if (quiet != '0) begin
+      quiet <= quiet - 3'd1;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (both_reset) begin
       full <= '0;
       write_buffer <= 1'b0;
       serve_buffer <= 1'b0;
       commit_request <= 1'b0;
       releasing <= 1'b0;
     end else begin
-      if (seal_done) begin
-        full[write_buffer] <= 1'b1;
-        write_buffer <= !write_buffer;
-      end
+      if (!hresetn) begin
+        full <= commit_kept ? 2'(1 << serve_buffer) : 2'b00;
+        write_buffer <= commit_kept && !serve_buffer;
+        serve_buffer <= commit_kept && serve_buffer;
+      end else begin
+        if (seal_done) begin
+          full[write_buffer] <= 1'b1;
+          write_buffer <= !write_buffer;
+        end
 
-      if (release_done) begin
-        full[serve_buffer] <= 1'b0;
-        serve_buffer <= !serve_buffer;
+        if (commit_release) begin
+          full[serve_buffer] <= 1'b0;
+          serve_buffer <= !serve_buffer;
+        end
       end
 
-      if (request_start) begin
+      if (request_start || switch_start) begin
         commit_request <= 1'b1;
       end else if (commit_request && acknowledge_sync) begin
         commit_request <= 1'b0;
@@ -287,6 +331,34 @@
     end
   end
 
+  // ENSEMBLE IN USE
+  // IN_USE follows the core's acknowledge of each switch, so it never shows an
+  // ensemble that the core has not taken
+  always_ff @(posedge hclk) begin
+    if (both_reset) begin
+      switch_ensemble <= 1'b0;
+      in_use <= 1'b0;
+      switch_check <= 1'b1;
+    end else begin
+      if (switch_start) begin
+        switch_ensemble <= active;
+      end
+
+      if (commit_request && acknowledge_sync && commit_switch) begin
+        in_use <= switch_ensemble;
+        switch_check <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (switch_start) begin
+      commit_switch <= 1'b1;
+    end else if (request_start) begin
+      commit_switch <= 1'b0;
+    end
+  end
+
   // COMMIT PAYLOAD
   logic payload_clk;
 
diff -ru a/rtl/jec_core_status.sv b/rtl/jec_core_status.sv
--- a/rtl/jec_core_status.sv	2026-12-22 00:45:18.017820229 +0000
+++ b/rtl/jec_core_status.sv	2026-12-22 00:45:18.022098570 +0000
@@ -5,9 +5,7 @@
   input  logic       hclk,
   input  logic [2:0] core_event,
   input  logic       busy,
-  input  logic       in_use,
   output logic [2:0] event_flag_sync,
-  output logic       in_use_sync,
   output logic       busy_sync,
   output logic       core_reset_sync
 );
@@ -53,12 +51,6 @@
     );
   end
 
-  jec_sync_bit u_sync_in_use (
-    .clk(hclk),
-    .async_in(in_use),
-    .sync_out(in_use_sync)
-  );
-
   jec_sync_bit u_sync_busy (
     .clk(hclk),
     .async_in(busy_flag),
diff -ru a/rtl/jec_rotation.sv b/rtl/jec_rotation.sv
--- a/rtl/jec_rotation.sv	2026-12-22 00:45:18.018114379 +0000
+++ b/rtl/jec_rotation.sv	2026-12-22 00:45:18.022391249 +0000
@@ -5,8 +5,9 @@
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   accept_valid,
-  input  logic                   active,              // CTRL.ACTIVE, fabric clock
-  input  logic                   commit_request,      // fabric clock
+  input  logic                   switch_ensemble,     // fabric clock
+  input  logic                   commit_request,
+  input  logic                   commit_switch,
   input  logic                   commit_buffer,
   input  logic [1:0]             commit_macro,
   input  logic [5:0]             commit_address,
@@ -17,26 +18,27 @@
   output logic [5:0]             ram_address,
   output logic [255:0]           ram_write_data,
   output logic                   read_active,
-  output logic                   in_use,
   output logic                   busy
 );
 
   // Reads run at the edges 2 to 26 after the last accepted candidate
   localparam logic [4:0] READ_TAIL = 5'd24;
 
-  logic       active_sync;
+  logic       switch_sync;
   logic       request_sync;
   logic [4:0] reads_left;
   logic [4:0] tree_index;
   logic       write_start;
+  logic       switch_start;
   logic       write_strobe;
   logic       idle;
+  logic       in_use;
 
   // SYNCHRONIZERS
   jec_sync_bit u_sync_active (
     .clk(clk),
-    .async_in(active),
-    .sync_out(active_sync)
+    .async_in(switch_ensemble),
+    .sync_out(switch_sync)
   );
 
   jec_sync_bit u_sync_request (
@@ -70,26 +72,30 @@
     end
   end
 
-  // ENSEMBLE IN USE
+  // COMMIT WRITE AND SWITCH
+  // Both are taken only in idle cycles out of reset, so a write edge never
+  // carries a read. The acknowledge rises with the strobe, a cycle ahead of the
+  // write, because the fabric cannot act on it sooner than two of its own
+  // cycles; a core reset after that rise does not stop the write. The
+  // acknowledge has no reset and falls only once the request has, because
+  // clearing it under a raised request would start a second write while the
+  // fabric changes the payload.
+  assign write_start = rst_n && idle && request_sync && !commit_acknowledge && !commit_switch;
+  assign switch_start = rst_n && idle && request_sync && !commit_acknowledge && commit_switch;
+
   always_ff @(posedge clk) begin
-    if (!rst_n || idle) begin
-      in_use <= active_sync;
-    end
+    write_strobe <= write_start;
+    commit_acknowledge <= write_start || switch_start || (commit_acknowledge && request_sync);
   end
 
-  // COMMIT WRITE
-  // The strobe is set from an idle cycle, so the write edge can never carry a
-  // read. The acknowledge rises with the strobe, a cycle ahead of the write,
-  // because the fabric cannot act on it sooner than two of its own cycles.
-  assign write_start = idle && request_sync && !commit_acknowledge;
-
+  // ENSEMBLE IN USE
+  // The switch's ensemble is held from the request's rise, and is read only at
+  // an edge that the synchronized request opens
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      write_strobe <= 1'b0;
-      commit_acknowledge <= 1'b0;
-    end else begin
-      write_strobe <= write_start;
-      commit_acknowledge <= write_start || (commit_acknowledge && request_sync);
+      in_use <= switch_sync;
+    end else if (switch_start) begin
+      in_use <= switch_ensemble;
     end
   end
 
diff -ru a/rtl/jec_top.sv b/rtl/jec_top.sv
--- a/rtl/jec_top.sv	2026-12-22 00:45:18.018581604 +0000
+++ b/rtl/jec_top.sv	2026-12-22 00:45:18.022888660 +0000
@@ -92,15 +92,15 @@
   );
 
   // FABRIC SIDE
-  logic            active;
+  logic            switch_ensemble;
   logic            commit_request;
+  logic            commit_switch;
   logic            commit_buffer;
   logic [1:0]      commit_macro;
   logic [5:0]      commit_address;
   logic [1:0][255:0] staging_data;
   logic            commit_acknowledge;
   logic [2:0]      event_flag_sync;
-  logic            in_use_sync;
   logic            busy_sync;
   logic            core_reset_sync;
 
@@ -119,12 +119,12 @@
     .ahb_hresp(ahb_hresp),
     .ahb_hrdata(ahb_hrdata),
     .event_flag(event_flag_sync),
-    .in_use(in_use_sync),
     .busy(busy_sync),
     .core_reset(core_reset_sync),
     .commit_acknowledge(commit_acknowledge),
-    .active(active),
+    .switch_ensemble(switch_ensemble),
     .commit_request(commit_request),
+    .commit_switch(commit_switch),
     .commit_buffer(commit_buffer),
     .commit_macro(commit_macro),
     .commit_address(commit_address),
@@ -138,7 +138,6 @@
   logic [255:0]         ram_write_data;
   logic [TREE_BITS-1:0] ram_read_data;
   logic                 read_active;
-  logic                 in_use;
   logic                 busy;
   logic [TREE_BITS-1:0] lower_tree_stream;
   logic [TREE_BITS-1:0] upper_tree_stream;
@@ -147,8 +146,9 @@
     .clk(clk),
     .rst_n(staged_rst_n),
     .accept_valid(accept_valid),
-    .active(active),
+    .switch_ensemble(switch_ensemble),
     .commit_request(commit_request),
+    .commit_switch(commit_switch),
     .commit_buffer(commit_buffer),
     .commit_macro(commit_macro),
     .commit_address(commit_address),
@@ -159,7 +159,6 @@
     .ram_address(ram_address),
     .ram_write_data(ram_write_data),
     .read_active(read_active),
-    .in_use(in_use),
     .busy(busy)
   );
 
@@ -198,9 +197,7 @@
     .hclk(hclk),
     .core_event(core_event),
     .busy(busy),
-    .in_use(in_use),
     .event_flag_sync(event_flag_sync),
-    .in_use_sync(in_use_sync),
     .busy_sync(busy_sync),
     .core_reset_sync(core_reset_sync)
   );
