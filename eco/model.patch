--- a/model/jec_model.py
+++ b/model/jec_model.py
@@ -155,15 +155,24 @@
     return min(max(energy, 0), ENERGY_MAX)
 
 
+def forced(candidate):
+    return candidate.overflow != 0
+
+
+# A forced result has tau 0, because an overflowed region's veto bit cannot be trusted
+def tau(candidate):
+    return candidate.veto == 0 and not forced(candidate)
+
+
 def calibrate(candidate, trees):
     values = region_values(candidate)
     density = pileup_density([values[i] for i in RING])
     subtracted = subtracted_energy(sum(values[i] for i in CORE), density)
     feature_values = features(values, candidate.veto, candidate.position)
     energy = round_energy(subtracted, leaf_sum(trees, feature_values))
-    if any(candidate.overflow >> i & 1 for i in CORE):
+    if forced(candidate):
         energy = ENERGY_MAX
-    return Result(candidate.veto == 0, candidate.position, energy)
+    return Result(tau(candidate), candidate.position, energy)
 
 
 # INPUT RULES
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -44,7 +44,7 @@
     cases.append(compose([rng.randrange(100) for _ in range(16)], [500] + [rng.randrange(200, 600) for _ in range(8)],
                          overflow=[6], veto=0x010, position=400))
 
-    # ring overflow below and above the median
+    # ring overflow only, one region and several
     ring = spread_ring(rng, 10, 200)
     lowest = jm.RING[ring.index(min(ring))]
     cases.append(compose(ring, [300] * 9, overflow=[lowest], position=33))
@@ -222,7 +222,7 @@
     used = set()
     for target in targets:
         for index in order:
-            if index in used or core_overflow(candidates[index]):
+            if index in used or jm.forced(candidates[index]):
                 continue
             if tune(trees, feature_rows, index, target - 4 * rows[index][1]):
                 used.add(index)
@@ -253,7 +253,7 @@
     for trees in ensembles:
         for index, candidate in enumerate(candidates):
             features, subtracted = rows[index]
-            if core_overflow(candidate):
+            if jm.forced(candidate):
                 continue
             energy = jm.round_energy(subtracted, jm.leaf_sum(trees, features))
             for number, tree in enumerate(trees):
@@ -274,11 +274,14 @@
 def coverage(candidates, ensembles):
     rows = [tile_inputs(c) for c in candidates]
     goals = {}
-    plain = [c for c in candidates if not core_overflow(c)]
+    plain = [c for c in candidates if not jm.forced(c)]
     goals["core overflow"] = any(core_overflow(c) for c in candidates)
     goals["ring overflow only"] = any(c.overflow and not core_overflow(c) for c in candidates)
-    goals["all zero"] = any(c.energy == (0,) * 25 and not c.overflow for c in candidates)
-    goals["all 1023"] = any(jm.region_values(c) == [1023] * 25 for c in candidates)
+    goals["overflow without a veto bit"] = any(c.overflow and not c.veto for c in candidates)
+    goals["overflow with veto bits"] = any(c.overflow and c.veto for c in candidates)
+    goals["overflow in the last slot"] = any(c.overflow for c in candidates[SLOTS - 1::SLOTS])
+    goals["all zero"] = any(c.energy == (0,) * 25 for c in plain)
+    goals["all 1023"] = any(jm.region_values(c) == [1023] * 25 for c in plain)
 
     def median_distinct(candidate):
         values = jm.region_values(candidate)
@@ -286,28 +289,30 @@
         return len(set(ordered[6:11])) == 5
     goals["s[6] to s[10] distinct"] = sum(median_distinct(c) for c in plain) >= 4
 
-    raw = [jm.raw_features(jm.region_values(c), c.veto, c.position) for c in candidates]
+    raw = [jm.raw_features(jm.region_values(c), c.veto, c.position) for c in plain]
     for feature in SATURATING:
         goals[f"f{feature} saturates"] = any(row[feature] > 4095 for row in raw)
         goals[f"f{feature} limit decides a result"] = any(
             limit_decides(trees, rows[i], feature) for trees in ensembles for i in range(len(candidates))
-            if not core_overflow(candidates[i]))
+            if not jm.forced(candidates[i]))
     goals["subtracted energy clamped"] = any(
         sum(v[i] for i in jm.CORE) < 9 * jm.pileup_density([v[i] for i in jm.RING])
-        for v in (jm.region_values(c) for c in candidates))
+        for v in (jm.region_values(c) for c in plain))
 
     for number, trees in enumerate(ensembles):
         energies = [pre_clamp(rows[i][1], jm.leaf_sum(trees, rows[i][0]))
-                    for i, c in enumerate(candidates) if not core_overflow(c)]
+                    for i, c in enumerate(candidates) if not jm.forced(c)]
         goals[f"e{number} below 0"] = any(e < 0 for e in energies)
         goals[f"e{number} above 16383"] = any(e > 16383 for e in energies)
         goals[f"e{number} mostly in range"] = sum(0 <= e <= 16383 for e in energies) >= 32
         goals[f"e{number} subtracted energy above 8191 in range"] = any(
             rows[i][1] >= 8192 and 0 <= pre_clamp(rows[i][1], jm.leaf_sum(trees, rows[i][0])) <= 16383
-            for i, c in enumerate(candidates) if not core_overflow(c))
+            for i, c in enumerate(candidates) if not jm.forced(c))
         ties = 0
         for tree in trees:
-            for features, _ in rows:
+            for (features, _), candidate in zip(rows, candidates):
+                if jm.forced(candidate):
+                    continue
                 node = 0
                 for _ in range(jm.TREE_DEPTH):
                     feature, threshold = tree.nodes[node]
--- a/model/test_jec_model.py
+++ b/model/test_jec_model.py
@@ -114,23 +114,57 @@
     assert values[0] == 1023 and values[jm.CENTRE] == 1023 and values[1] == 5
 
 
-def test_ring_overflow_moves_median_and_does_not_force():
+def test_ring_overflow_moves_median():
     ring = list(range(10, 170, 10))
     candidate = plain_grid(ring, [300] * 9, overflow=[jm.RING[0]])
     values = jm.region_values(candidate)
     assert jm.pileup_density([values[i] for i in jm.RING]) == (90 + 100) // 2
-    result = jm.calibrate(candidate, [flat_tree()] * jm.TREE_COUNT)
-    assert result.energy == 2700 - 9 * 95
+    assert jm.features(values, 0, 0)[:3] == [2700 - 9 * 95, 2700, 95]
+
+
+@pytest.mark.parametrize("region", range(25))
+def test_overflow_of_any_region_forces_full_scale(region):
+    trees = [flat_tree([-0x8000] * jm.LEAF_COUNT)] * jm.TREE_COUNT
+    candidate = plain_grid([0] * 16, [0] * 9, overflow=[region], position=0x1A5)
+    assert jm.calibrate(candidate, trees) == jm.Result(False, 0x1A5, 16383)
+
+
+def test_ring_overflow_alone_forces():
+    trees = [flat_tree()] * jm.TREE_COUNT
+    ring = list(range(10, 170, 10))
+    for overflow in ([jm.RING[0]], [0, 4, 20, 24], jm.RING):
+        candidate = plain_grid(ring, [300] * 9, overflow=overflow, position=33)
+        assert not any(candidate.overflow >> i & 1 for i in jm.CORE)
+        assert jm.calibrate(candidate, trees) == jm.Result(False, 33, 16383)
+    assert jm.calibrate(plain_grid(ring, [300] * 9, position=33), trees) == jm.Result(True, 33, 2700 - 9 * 85)
 
 
 def test_core_overflow_forces_full_scale():
     trees = [flat_tree([-0x8000] * jm.LEAF_COUNT)] * jm.TREE_COUNT
     candidate = plain_grid([0] * 16, [0] * 9, overflow=[6])
     assert jm.calibrate(candidate, trees).energy == 16383
-    candidate = plain_grid([0] * 16, [0] * 9, overflow=[0])
+    candidate = plain_grid([0] * 16, [0] * 9)
     assert jm.calibrate(candidate, trees).energy == 0
 
 
+def test_overflow_without_veto_clears_tau():
+    trees = [flat_tree()] * jm.TREE_COUNT
+    for overflow in ([jm.CENTRE], [jm.RING[5]], range(25)):
+        candidate = plain_grid([0] * 16, [0] * 9, overflow=overflow, position=77)
+        assert jm.calibrate(candidate, trees) == jm.Result(False, 77, 16383)
+    assert jm.calibrate(plain_grid([0] * 16, [0] * 9, position=77), trees).tau is True
+
+
+@pytest.mark.parametrize("veto", [0x001, 0x010, 0x100, 0x1FF])
+def test_overflow_with_vetoes(veto):
+    trees = [flat_tree([4] * jm.LEAF_COUNT)] * jm.TREE_COUNT
+    for overflow in ([jm.CENTRE], [jm.RING[-1]]):
+        candidate = plain_grid([1] * 16, [2] * 9, overflow=overflow, veto=veto, position=400)
+        assert jm.calibrate(candidate, trees) == jm.Result(False, 400, 16383)
+    assert jm.calibrate(plain_grid([1] * 16, [2] * 9, veto=veto, position=400), trees) == \
+        jm.Result(False, 400, 9 + 24)
+
+
 def test_tau_is_set_without_veto():
     trees = [flat_tree()] * jm.TREE_COUNT
     assert jm.calibrate(plain_grid([0] * 16, [0] * 9, position=77), trees) == jm.Result(True, 77, 0)
@@ -533,7 +567,6 @@
 
 LEAF_INDEX = jm.leaf_index
 FEATURES = jm.features
-REGION_VALUES = jm.region_values
 ROUND_ENERGY = jm.round_energy
 
 def median_high(ring):
@@ -603,11 +636,12 @@
     return features
 
 
-def ring_overflow_ignored(candidate):
-    values = REGION_VALUES(candidate)
-    for index in jm.RING:
-        values[index] = candidate.energy[index]
-    return values
+def core_overflow_forces(candidate):
+    return any(candidate.overflow >> i & 1 for i in jm.CORE)
+
+
+def tau_ignores_overflow(candidate):
+    return candidate.veto == 0
 
 
 def truncate(subtracted, total):
@@ -651,7 +685,8 @@
     "side columns in every row": ("features", side_rows_all),
     "centre in neighbour maximum": ("features", centre_in_maximum),
     "core count at or above": ("features", count_at_or_above),
-    "ring overflow ignored": ("region_values", ring_overflow_ignored),
+    "core overflow alone forces": ("forced", core_overflow_forces),
+    "tau ignores overflow": ("tau", tau_ignores_overflow),
     "rounding truncates": ("round_energy", truncate),
     "energy wraps": ("round_energy", wrap_energy),
     "subtraction wraps": ("subtracted_energy", unclamped_subtraction),
