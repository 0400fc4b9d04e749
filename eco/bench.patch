--- a/tb/jec_ref_pkg.sv
+++ b/tb/jec_ref_pkg.sv
@@ -148,10 +148,9 @@
     energy = (4 * subtracted + leaf_sum + 2) >>> 2;
     if (energy < 0) energy = 0;
     if (energy > ENERGY_MAX) energy = ENERGY_MAX;
-    for (int row = 1; row < 4; row++)
-      for (int column = 1; column < 4; column++)
-        if (cand.overflow[5*row+column]) energy = ENERGY_MAX;
 
+    // An overflow in any region forces full scale, and a forced result never reports tau
+    if (cand.overflow != '0) return {1'b0, cand.position, 14'(ENERGY_MAX)};
     return {cand.veto == 9'd0, cand.position, 14'(energy)};
   endfunction
 
--- a/tb/jec_top_tb.sv
+++ b/tb/jec_top_tb.sv
@@ -126,6 +126,7 @@
   int word_total = WORD_COUNT;
   int lane_span = 8;
   int vector_total = 64;
+  int slot_total = SLOT_COUNT;
   int queue_length;
   tree_t tree_pool [$];
   int tree_drawn = 0;
@@ -976,6 +977,8 @@
     logic [23:0] value [$];
     int ensemble [$];
     bit has_vector;
+    bit forced;
+    logic [8:0] position;
     logic [23:0] vector_value;
   endclass
 
@@ -1010,6 +1013,8 @@
         entry.ensemble.push_back(ensemble);
       end
     end
+    entry.forced = cand.overflow != '0;
+    entry.position = cand.position;
     entry.has_vector = vector_values.size() > 0;
     if (entry.has_vector) entry.vector_value = vector_values.pop_front();
     return entry;
@@ -1101,6 +1106,8 @@
   int ensemble_use [2] = '{0, 0};
   int either_use = 0;
 
+  int forced_checked = 0;
+
   task automatic check_result(expected_result entry);
     int latency;
     bit [1:0] match;
@@ -1115,6 +1122,14 @@
     if (res_data[24] != entry.mark)
       fail($sformatf("result of tile %0d has mark %b, expected %b", entry.tile, res_data[24], entry.mark));
 
+    // An overflowed region forces the result whichever ensemble is used
+    if (entry.forced) begin
+      forced_checked++;
+      if (res_data[23:0] !== {1'b0, entry.position, 14'(ENERGY_MAX)})
+        fail($sformatf("result of tile %0d is %h after an overflow, expected tau 0, position %h and energy %0d",
+                       entry.tile, res_data[23:0], entry.position, ENERGY_MAX));
+    end
+
     match = 2'b00;
     foreach (entry.value[i]) if (res_data[23:0] == entry.value[i]) match[entry.ensemble[i]] = 1'b1;
     if (match == 2'b00) begin
@@ -1277,10 +1292,10 @@
       expected_e0[i] = '1;
       expected_e1[i] = '1;
     end
-    $readmemh("tests/cases/ensemble.hex", ensemble_lines);
-    $readmemh("tests/cases/candidates.hex", candidate_lines);
-    $readmemh("tests/cases/expected_e0.hex", expected_e0);
-    $readmemh("tests/cases/expected_e1.hex", expected_e1);
+    $readmemh("build/eco/source/tests/cases/ensemble.hex", ensemble_lines);
+    $readmemh("build/eco/source/tests/cases/candidates.hex", candidate_lines);
+    $readmemh("build/eco/source/tests/cases/expected_e0.hex", expected_e0);
+    $readmemh("build/eco/source/tests/cases/expected_e1.hex", expected_e1);
     expected_lines[0] = expected_e0;
     expected_lines[1] = expected_e1;
     for (int i = 0; i < 2 * tree_total; i++)
@@ -1500,6 +1515,70 @@
     if (either_use + ensemble_use[0] == 0) fail("no candidate used ensemble 0 after the reset");
   endtask
 
+  // OVERFLOW CASES
+  localparam int RING_REGIONS [16] = '{0, 1, 2, 3, 4, 5, 9, 10, 14, 15, 19, 20, 21, 22, 23, 24};
+  localparam int CORE_REGIONS [9] = '{6, 7, 8, 11, 12, 13, 16, 17, 18};
+
+  typedef enum int {OVERFLOW_NONE, OVERFLOW_RING, OVERFLOW_CORE, OVERFLOW_BARE, OVERFLOW_ANY} overflow_case_t;
+
+  // Plain candidates have no veto bit, so that a tau left over from a forced result would show
+  function automatic candidate_t overflow_candidate(overflow_case_t kind, int slot);
+    candidate_t cand = random_candidate(STYLE_NORMAL);
+    logic [8:0] vetoes = 9'(random_range(RANDOM_CANDIDATES, 511, 1));
+    cand.overflow = '0;
+    cand.veto = '0;
+    case (kind)
+      OVERFLOW_RING: begin
+        cand.overflow[RING_REGIONS[slot]] = 1'b1;
+        if (slot % 2 == 1) cand.veto = vetoes;
+      end
+      OVERFLOW_CORE: begin
+        cand.overflow[CORE_REGIONS[slot % 9]] = 1'b1;
+        if (slot % 2 == 0) cand.veto = vetoes;
+      end
+      OVERFLOW_BARE: cand.overflow = (slot == SLOT_COUNT - 1) ? '1 : 25'(1) << ((slot + 16) % 25);
+      OVERFLOW_ANY: begin
+        cand.overflow[random_range(RANDOM_CANDIDATES, 24)] = 1'b1;
+        if (random_range(RANDOM_CANDIDATES, 1) == 1) cand.veto = vetoes;
+      end
+      default: ;
+    endcase
+    return cand;
+  endfunction
+
+  // Candidates in slots 0 to count - 1, the last of them of its own kind
+  task automatic overflow_crossing(int length, int count, overflow_case_t kind, overflow_case_t last_kind);
+    queue_length = length;
+    for (int slot = 0; slot < queue_length; slot++)
+      queue_cycle(slot == 0, slot < count,
+                  (slot < count) ? overflow_candidate((slot == count - 1) ? last_kind : kind, slot) : '0);
+    drive_wait();
+  endtask
+
+  // Crossings 24 cycles apart, so that in every tile the round stage of each result meets the first
+  // accumulate of the next candidate. Forced and plain crossings alternate.
+  task automatic run_overflow();
+    int first = forced_checked;
+
+    drive_idle(10);
+    overflow_crossing(24, SLOT_COUNT, OVERFLOW_NONE, OVERFLOW_NONE);
+    overflow_crossing(24, SLOT_COUNT, OVERFLOW_RING, OVERFLOW_RING);
+    overflow_crossing(24, SLOT_COUNT, OVERFLOW_NONE, OVERFLOW_NONE);
+    overflow_crossing(24, SLOT_COUNT, OVERFLOW_CORE, OVERFLOW_CORE);
+    overflow_crossing(24, SLOT_COUNT, OVERFLOW_NONE, OVERFLOW_NONE);
+    overflow_crossing(24, SLOT_COUNT, OVERFLOW_BARE, OVERFLOW_BARE);
+    overflow_crossing(24, SLOT_COUNT, OVERFLOW_NONE, OVERFLOW_NONE);
+
+    // Only the last candidate forced, in each slot, with the tiles going idle after every other one
+    for (int count = 1; count <= slot_total; count++)
+      overflow_crossing((count % 2 == 1) ? 24 : 40, count, OVERFLOW_NONE, OVERFLOW_ANY);
+    overflow_crossing(24, SLOT_COUNT, OVERFLOW_NONE, OVERFLOW_NONE);
+    drain();
+    check_error_register();
+    if (forced_checked - first != 4 * SLOT_COUNT)
+      fail($sformatf("%0d forced results checked, %0d sent", forced_checked - first, 4 * SLOT_COUNT));
+  endtask
+
   task automatic run_fabric_reset();
     logic [31:0] status;
     logic [31:0] value;
@@ -2065,7 +2144,7 @@
     join_none
 
     if (!(test_name inside {"workload", "quarter", "idle", "vectors", "spacing", "single", "core_reset",
-                            "fabric_reset", "load_switch", "bus_errors", "random"})) begin
+                            "fabric_reset", "load_switch", "bus_errors", "random", "overflow"})) begin
       fail($sformatf("unknown test %s", test_name));
       finished = 1'b1;
     end
@@ -2122,6 +2201,17 @@
     wait (selected);
     if (test_name == "single") begin
       run_single();
+      if ($test$plusargs("overflow")) run_overflow();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (selected);
+    if (test_name == "overflow") begin
+      start_up();
+      load_both();
+      run_overflow();
       finished = 1'b1;
     end
   end
--- a/tb/jec_top_tb.f
+++ b/tb/jec_top_tb.f
@@ -1,25 +1,25 @@
-rtl/jec_pkg.sv
-rtl/jec_ahb_slave.sv
-rtl/jec_clock_gate.sv
-rtl/jec_core_status.sv
-rtl/jec_half_hub.sv
-rtl/jec_input_stage.sv
-rtl/jec_output_stage.sv
-rtl/jec_result_sched.sv
-rtl/jec_rotation.sv
-rtl/jec_stream_reg.sv
-rtl/jec_stream_window.sv
-rtl/jec_sync_bit.sv
-rtl/jec_tile.sv
-rtl/jec_tile_accumulate.sv
-rtl/jec_tile_control.sv
-rtl/jec_tile_features.sv
-rtl/jec_tile_median.sv
-rtl/jec_tile_tree_eval.sv
-rtl/jec_top.sv
-rtl/jec_tree_ram.sv
-rtl/jec_trunk_gate.sv
+build/eco/source/rtl/jec_pkg.sv
+build/eco/source/rtl/jec_ahb_slave.sv
+build/eco/source/rtl/jec_clock_gate.sv
+build/eco/source/rtl/jec_core_status.sv
+build/eco/source/rtl/jec_half_hub.sv
+build/eco/source/rtl/jec_input_stage.sv
+build/eco/source/rtl/jec_output_stage.sv
+build/eco/source/rtl/jec_result_sched.sv
+build/eco/source/rtl/jec_rotation.sv
+build/eco/source/rtl/jec_stream_reg.sv
+build/eco/source/rtl/jec_stream_window.sv
+build/eco/source/rtl/jec_sync_bit.sv
+build/eco/source/rtl/jec_tile.sv
+build/eco/source/rtl/jec_tile_accumulate.sv
+build/eco/source/rtl/jec_tile_control.sv
+build/eco/source/rtl/jec_tile_features.sv
+build/eco/source/rtl/jec_tile_median.sv
+build/eco/source/rtl/jec_tile_tree_eval.sv
+build/eco/source/rtl/jec_top.sv
+build/eco/source/rtl/jec_tree_ram.sv
+build/eco/source/rtl/jec_trunk_gate.sv
 models/ICGx1_ASAP7_75t_R.sv
 models/fakeram7_64x256.sv
-tb/jec_ref_pkg.sv
-tb/jec_top_tb.sv
+build/eco/source/tb/jec_ref_pkg.sv
+build/eco/source/tb/jec_top_tb.sv
