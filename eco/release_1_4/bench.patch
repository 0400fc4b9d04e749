diff -ru a/tb/jec_top_tb.f b/tb/jec_top_tb.f
--- a/tb/jec_top_tb.f	2026-12-22 05:06:47.581277669 +0000
+++ b/tb/jec_top_tb.f	2026-12-22 05:06:47.588750931 +0000
@@ -1,25 +1,25 @@
-build/release_1_3/source/rtl/jec_pkg.sv
-build/release_1_3/source/rtl/jec_ahb_slave.sv
-build/release_1_3/source/rtl/jec_clock_gate.sv
-build/release_1_3/source/rtl/jec_core_status.sv
-build/release_1_3/source/rtl/jec_half_hub.sv
-build/release_1_3/source/rtl/jec_input_stage.sv
-build/release_1_3/source/rtl/jec_output_stage.sv
-build/release_1_3/source/rtl/jec_result_sched.sv
-build/release_1_3/source/rtl/jec_rotation.sv
-build/release_1_3/source/rtl/jec_stream_reg.sv
-build/release_1_3/source/rtl/jec_stream_window.sv
-build/release_1_3/source/rtl/jec_sync_bit.sv
-build/release_1_3/source/rtl/jec_tile.sv
-build/release_1_3/source/rtl/jec_tile_accumulate.sv
-build/release_1_3/source/rtl/jec_tile_control.sv
-build/release_1_3/source/rtl/jec_tile_features.sv
-build/release_1_3/source/rtl/jec_tile_median.sv
-build/release_1_3/source/rtl/jec_tile_tree_eval.sv
-build/release_1_3/source/rtl/jec_top.sv
-build/release_1_3/source/rtl/jec_tree_ram.sv
-build/release_1_3/source/rtl/jec_trunk_gate.sv
+build/release_1_4/source/rtl/jec_pkg.sv
+build/release_1_4/source/rtl/jec_ahb_slave.sv
+build/release_1_4/source/rtl/jec_clock_gate.sv
+build/release_1_4/source/rtl/jec_core_status.sv
+build/release_1_4/source/rtl/jec_half_hub.sv
+build/release_1_4/source/rtl/jec_input_stage.sv
+build/release_1_4/source/rtl/jec_output_stage.sv
+build/release_1_4/source/rtl/jec_result_sched.sv
+build/release_1_4/source/rtl/jec_rotation.sv
+build/release_1_4/source/rtl/jec_stream_reg.sv
+build/release_1_4/source/rtl/jec_stream_window.sv
+build/release_1_4/source/rtl/jec_sync_bit.sv
+build/release_1_4/source/rtl/jec_tile.sv
+build/release_1_4/source/rtl/jec_tile_accumulate.sv
+build/release_1_4/source/rtl/jec_tile_control.sv
+build/release_1_4/source/rtl/jec_tile_features.sv
+build/release_1_4/source/rtl/jec_tile_median.sv
+build/release_1_4/source/rtl/jec_tile_tree_eval.sv
+build/release_1_4/source/rtl/jec_top.sv
+build/release_1_4/source/rtl/jec_tree_ram.sv
+build/release_1_4/source/rtl/jec_trunk_gate.sv
 models/ICGx1_ASAP7_75t_R.sv
 models/fakeram7_64x256.sv
-build/release_1_3/source/tb/jec_ref_pkg.sv
-build/release_1_3/source/tb/jec_top_tb.sv
+build/release_1_4/source/tb/jec_ref_pkg.sv
+build/release_1_4/source/tb/jec_top_tb.sv
diff -ru a/tb/jec_top_tb.sv b/tb/jec_top_tb.sv
--- a/tb/jec_top_tb.sv	2026-12-22 05:06:47.576750931 +0000
+++ b/tb/jec_top_tb.sv	2026-12-22 05:06:47.586777441 +0000
@@ -2397,17 +2397,18 @@
   // which the two domains hand a switch over, because the outcome depends on a few hundred ps.
   bit fabric_released = 1'b0;                  // a test's fabric reset has ended
 
-  // The number of idle cycles, 0 to 7, to queue at the falling edge `from` so that an hclk rising edge
-  // comes closest to `offset` ns after the sampling edge of the cycle queued `index` cycles after
-  // them. Returns that rising edge through `edge_at`.
-  function automatic int lead_for_hclk(realtime from, int index, real offset, output realtime edge_at);
+  // The number of idle cycles, 0 to lead_limit - 1, to queue at the falling edge `from` so that an hclk
+  // rising edge comes closest to `offset` ns after the sampling edge of the cycle queued `index` cycles
+  // after them. Returns that rising edge through `edge_at`.
+  function automatic int lead_for_hclk(realtime from, int index, real offset, output realtime edge_at,
+                                       input int lead_limit = 8);
     realtime target;
     realtime rise;
     real miss;
     real best = NEVER;
     int lead = 0;
     edge_at = 0;
-    for (int candidate_lead = 0; candidate_lead < 8; candidate_lead++) begin
+    for (int candidate_lead = 0; candidate_lead < lead_limit; candidate_lead++) begin
       target = sample_edge(from, candidate_lead + index) + offset;
       rise = hclk_rise_from(target - HCLK_PERIOD / 2);
       miss = (rise > target) ? rise - target : target - rise;
@@ -2877,6 +2878,162 @@
     if (cleared == 0) fail("no fabric reset of the sweep was taken as a reset of both domains");
   endtask
 
+  // POWER-UP LOAD
+  // Each point starts from its own power-up. rst_n rises first, and the hclk edge that first samples
+  // hresetn high comes 1 to 4 clk cycles and a fraction of one later. From that edge the host writes
+  // every lane of ensemble 1 back to back, while the core is idle and has still to take ensemble 0.
+  // Every write must get OKAY, SWAP_PENDING must read 0 after the load, and the results after the
+  // switch must come from the trees loaded.
+  // The last points pulse rst_n again before hresetn rises. That second stretch is a core reset
+  // after a long overlap, and must not be taken as a short reset of both domains, which would leave
+  // commits waiting for a switch to ensemble 0 and refuse the third word.
+  localparam int POWER_UP_PHASES = 3;
+  localparam int POWER_UP_LOW = 28;                // clk cycles of both resets low, more than 10 hclk cycles
+  localparam int POWER_UP_LEADS = 40;             // so that each phase finds an hclk edge of its own
+  localparam int PULSE_POINTS = 3;
+  real power_up_phases [POWER_UP_PHASES] = '{0.2, 0.5, 0.8};
+  int pulse_high [PULSE_POINTS] = '{8, 5, 3};      // clk cycles of rst_n high between the stretches
+  int pulse_low [PULSE_POINTS] = '{4, 6, 8};       // clk cycles of the second stretch
+  int pulse_gaps [PULSE_POINTS] = '{1, 3, 4};
+  real pulse_phases [PULSE_POINTS] = '{0.5, 0.2, 0.8};
+  int power_up_points = 4 * POWER_UP_PHASES + PULSE_POINTS;
+  int power_up_writes = TREE_COUNT * LANE_COUNT;
+
+  task automatic run_power_up_load();
+    ahb_transfer transfers [$];
+    ahb_transfer transfer;
+    tree_t trees [TREE_COUNT];
+    tree_t earlier [2][TREE_COUNT];
+    candidate_t cand;
+    logic [23:0] loaded_value;
+    logic [31:0] error_value;
+    logic [31:0] status_value;
+    realtime from;
+    realtime core_edge;
+    realtime fabric_edge;
+    realtime next_edge;
+    string where;
+    int gap;
+    real phase;
+    int pulse;
+    int high;
+    int low;
+    int lead;
+    int slot;
+    int refused;
+    bit spacing_failed;
+    int first_result;
+    int first_use;
+    int telling;
+
+    for (int point = 0; point < power_up_points; point++) begin
+      if (point > 0) restart();
+      pulse = point - 4 * POWER_UP_PHASES;
+      gap = (pulse < 0) ? 1 + point / POWER_UP_PHASES : pulse_gaps[pulse];
+      phase = (pulse < 0) ? power_up_phases[point % POWER_UP_PHASES] : pulse_phases[pulse];
+      high = (pulse < 0) ? 0 : pulse_high[pulse];
+      low = (pulse < 0) ? 0 : pulse_low[pulse];
+
+      // Both resets low, then rst_n released at core_edge and hresetn at fabric_edge. A pulsed point
+      // ends the first stretch of rst_n high + low cycles before core_edge.
+      present(null);
+      hresetn = 1'b0;
+      repeat (8) queue_cycle(1'b0, 1'b0, '0, 1'b1);
+      drive_wait();
+      from = $realtime;
+      lead = lead_for_hclk(from, POWER_UP_LOW, (gap + phase) * clk_period, fabric_edge, POWER_UP_LEADS);
+      core_edge = sample_edge(from, lead + POWER_UP_LOW);
+      queue_length = lead + POWER_UP_LOW;
+      for (int i = 0; i < queue_length; i++)
+        queue_cycle(1'b0, 1'b0, '0, i < queue_length - low - high || i >= queue_length - low);
+      where = $sformatf("power-up load with hresetn released %0.3f ns (%0.2f clk cycles) after rst_n",
+                        fabric_edge - core_edge, (fabric_edge - core_edge) / clk_period);
+      if (pulse >= 0)
+        where = $sformatf("%s, rst_n low again for %0d cycles after %0d high", where, low, high);
+      note(where);
+      if (fabric_edge - core_edge < gap * clk_period + 0.02 || fabric_edge - core_edge > (gap + 1) * clk_period - 0.02)
+        fail($sformatf("%s: hclk edge outside clk cycle %0d after the core left reset", where, gap));
+
+      // Trees from the end of the pool, other ones at each point, so that no point finds its trees
+      // already in the SRAM
+      tree_drawn = tree_pool.size() - TREE_COUNT * (point + 1) - 1;
+      for (int tree = 0; tree < tree_total; tree++) trees[tree] = next_tree();
+      earlier = ens_model;
+      transfers.delete();
+      for (int tree = 0; tree < tree_total; tree++)
+        for (int word = 0; word < word_total; word++)
+          queue_word(transfers, tree, word, trees[tree][256*word +: 256], EXPECT_ANY);
+      transfers.push_back(read_transfer(ADDRESS_ERROR));
+      transfers.push_back(read_transfer(ADDRESS_STATUS));
+
+      // hresetn rises with the first write on the bus, so fabric_edge samples both
+      #(fabric_edge - HCLK_PERIOD / 2 - 0.1 - $realtime);
+      @(negedge hclk);
+      hresetn = 1'b1;
+      last_fabric_reset_end = fabric_edge;
+      for (int b = 0; b < 4; b++) error_clear(b, 0.0, last_fabric_reset_end);
+      ahb_run(transfers, 1'b1);
+
+      // Every write OKAY, one address phase in every hclk cycle
+      refused = 0;
+      spacing_failed = 1'b0;
+      next_edge = fabric_edge;
+      for (int i = 0; i < power_up_writes; i++) begin
+        transfer = transfers[i];
+        if (transfer.error) begin
+          refused++;
+          fail($sformatf("%s: write %0d (tree %0d lane %0d) got ERROR at %0.3f ns", where, i, i / LANE_COUNT,
+                         i % LANE_COUNT, transfer.done_edge));
+        end
+
+        // The first cycle of an ERROR response holds the next address phase
+        if (!spacing_failed && (transfer.data_edge > next_edge + 0.01 || transfer.data_edge < next_edge - 0.01)) begin
+          spacing_failed = 1'b1;
+          fail($sformatf("%s: write %0d taken at %0.3f ns, not at %0.3f ns", where, i, transfer.data_edge, next_edge));
+        end
+        next_edge = transfer.data_edge + (transfer.error ? 2.0 : 1.0) * HCLK_PERIOD;
+      end
+      error_value = transfers[power_up_writes].read_data;
+      if (error_value[REFUSED_WRITE] !== 1'b0) fail($sformatf("%s: ERROR reads %h after the load", where, error_value));
+      status_value = transfers[power_up_writes + 1].read_data;
+      if (status_value[SWAP_PENDING] !== 1'b0)
+        fail($sformatf("%s: STATUS reads %h after the load, SWAP_PENDING set", where, status_value));
+
+      // Usual switch to ensemble 1
+      wait_commits();
+      ensemble_loaded[1] = 1'b1;
+      if (refused == 0)
+        for (int tree = 0; tree < tree_total; tree++)
+          if (ens_model[1][tree] !== trees[tree])
+            fail($sformatf("%s: the model holds other trees than loaded for tree %0d of ensemble 1", where, tree));
+      set_active(1);
+
+      // Crossings of 26 and 27 cycles. A candidate whose result the trees loaded give and neither
+      // earlier ensemble does shows that the load reached the core.
+      first_result = result_count;
+      first_use = ensemble_use[1];
+      telling = 0;
+      queue_length = 2 * MARK_SPACING + 5;
+      for (int step = 0; step < queue_length; step++) begin
+        slot = (step < 26) ? step : step - 26;
+        cand = '0;
+        if (slot < SLOT_COUNT) begin
+          cand = random_candidate(STYLE_NORMAL);
+          loaded_value = calibrate(cand, trees);
+          if (loaded_value !== calibrate(cand, earlier[0]) && loaded_value !== calibrate(cand, earlier[1])) telling++;
+        end
+        queue_cycle(slot == 0, slot < SLOT_COUNT, cand);
+      end
+      drive_wait();
+      drain();
+      if (result_count - first_result != 2 * SLOT_COUNT || ensemble_use[1] - first_use != 2 * SLOT_COUNT)
+        fail($sformatf("%s: %0d results, %0d of them from ensemble 1, for %0d candidates", where,
+                       result_count - first_result, ensemble_use[1] - first_use, 2 * SLOT_COUNT));
+      if (telling == 0) fail($sformatf("%s: no candidate tells the trees loaded from the earlier contents", where));
+      check_error_register();
+    end
+  endtask
+
   // CHAINED TESTS
   longint unsigned random_start [4];           // random streams once the tree pool is filled
 
@@ -2994,7 +3151,7 @@
 
     if (!(test_name inside {"workload", "quarter", "idle", "vectors", "spacing", "single", "core_reset",
                             "fabric_reset", "load_switch", "bus_errors", "random", "overflow", "switch_races", "reset_reload",
-                            "first_switch", "double_switch", "reset_race", "served_commit"})) begin
+                            "first_switch", "double_switch", "reset_race", "served_commit", "power_up_load"})) begin
       fail($sformatf("unknown test %s", test_name));
       finished = 1'b1;
     end
@@ -3090,6 +3247,10 @@
     wait (selected);
     if (test_name == "load_switch") begin
       run_load_switch();
+      if ($test$plusargs("power_up_load")) begin
+        restart();
+        run_power_up_load();
+      end
       finished = 1'b1;
     end
   end
@@ -3130,6 +3291,14 @@
       finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (selected);
+    if (test_name == "power_up_load") begin
+      run_power_up_load();
+      finished = 1'b1;
+    end
+  end
 
   initial begin
     wait (selected);
