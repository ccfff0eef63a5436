--- a/model/xtc_model.py
+++ b/model/xtc_model.py
@@ -106,6 +106,9 @@
 
 
 class Simulator:
+    # release 1.3 let the shot after a long shot adapt from its statistics
+    long_shots_adapt = False
+
     def __init__(self, stimulus, num_lags=DEFAULT_NUM_LAGS, timing=NOMINAL):
         self.stim = stimulus
         self.num_lags = num_lags
@@ -456,6 +459,8 @@
                 else:
                     power, energy = bank.power[q][z], bank.energy[q][z]
                     cancel_on, shot_adapt, complete = bank.cancel[q], bank.adapt, bank.complete
+                    if bank.long and not self.long_shots_adapt:
+                        shot_adapt = 0
                 new = update_coefficient(c, power, energy, shot.step[q], shot.energy_min,
                                          shot.adapt_enable[q], cancel_on, shot_adapt, complete)
                 word = pack_readback(power, energy, c, q % 4, cancel_on, complete)
--- a/model/tests/test_adaptation.py
+++ b/model/tests/test_adaptation.py
@@ -4,7 +4,7 @@
 import support
 from xtc_arith import (DEFAULT_ENERGY_MIN, NUM_ZONES, SHOT_BINS, SHOT_SPACING, cleaned_sample,
                        replica8, residual8, unpack_readback, update_coefficient)
-from xtc_model import simulate
+from xtc_model import Simulator, simulate
 from xtc_stimulus import TOP
 
 PAIR = 5
@@ -382,6 +382,121 @@
             self.assertEqual(unpack_readback(word)["complete"], 0)
         self.assertNotEqual(shots[4].coef, shots[5].coef)
 
+    def long_case(self, tail, others=None):
+        # shot 2 is followed by `tail` (rows or None) on the edges after its
+        # bin 1,023
+        def rows_for(k, source):
+            rows = support.leakage_rows(source, 2, 3, 0.2)
+            if k == 2:
+                return rows + tail
+            return others(k, rows) if others else rows
+        stimulus, _ = support.leakage_case(6, 1, 0.2, seed=6, rows_for=rows_for)
+        return simulate(stimulus)
+
+    def test_long_shot_does_not_update(self):
+        trace = self.long_case([[0] * 8] * 20)
+        shots = trace.shots
+        self.assertTrue(shots[2].long and shots[2].complete)
+        self.assertEqual(len(shots[3].readbacks), 16 * NUM_ZONES)
+        for _, _, _, word, new in shots[3].readbacks:
+            fields = unpack_readback(word)
+            self.assertEqual(fields["complete"], 1)
+            self.assertEqual(new, fields["coefficient"])
+        self.assertNotEqual(shots[2].coef, shots[3].coef)
+        self.assertEqual(shots[3].coef, shots[4].coef)
+        # the full shot after it adapts again
+        self.assertTrue(all(shots[5].coef[PAIR][zone] != shots[4].coef[PAIR][zone]
+                            for zone in range(NUM_ZONES)))
+        # the long shot is still counted, once
+        started, accepted = trace.counters[-1][1]
+        self.assertEqual((started[2], accepted[2]), (1, 1))
+
+    def test_release_13_rule_adapts_from_a_long_shot(self):
+        class Release13(Simulator):
+            long_shots_adapt = True
+
+        def rows_for(k, source):
+            rows = support.leakage_rows(source, 2, 3, 0.2)
+            return rows + rows[:20] if k == 2 else rows
+        stimulus, _ = support.leakage_case(5, 1, 0.2, seed=6, rows_for=rows_for)
+        shots = Release13(stimulus).run().shots
+        self.assertTrue(shots[2].long)
+        self.assertTrue(all(shots[4].coef[PAIR][zone] != shots[3].coef[PAIR][zone]
+                            for zone in range(NUM_ZONES)))
+        self.assertEqual(simulate(stimulus).shots[4].coef, shots[3].coef)
+
+    def test_one_extra_sample_makes_a_long_shot(self):
+        just_long = self.long_case([[0] * 8])
+        falling = self.long_case([None, [0] * 8, [0] * 8])
+        self.assertTrue(just_long.shots[2].long)
+        self.assertFalse(falling.shots[2].long)
+        self.assertEqual(falling.shots[2].end, "complete")
+        self.assertEqual(just_long.shots[3].coef, just_long.shots[4].coef)
+        self.assertTrue(all(falling.shots[4].coef[PAIR][zone] != falling.shots[3].coef[PAIR][zone]
+                            for zone in range(NUM_ZONES)))
+
+    def test_long_shot_then_cut_shot(self):
+        cut_bin = 100
+        trace = self.long_case([[0] * 8] * 4,
+                               others=lambda k, rows: rows[:cut_bin] if k == 3 else rows)
+        shots = trace.shots
+        self.assertTrue(shots[2].long)
+        self.assertEqual((shots[3].end, shots[3].cut_bin), ("cut", cut_bin))
+        self.assertEqual(len(shots[3].readbacks), 16 * ((cut_bin - 1) // 16 + 2))
+        self.assertTrue(all(new == unpack_readback(word)["coefficient"]
+                            for _, _, _, word, new in shots[3].readbacks))
+        self.assertEqual(shots[3].coef, shots[5].coef)
+        self.assertNotEqual(shots[5].coef[PAIR], [0] * NUM_ZONES)
+
+    def test_long_shot_then_apply_shot(self):
+        # step 3 for pair 5 is committed for the shot after the long one
+        rng = random.Random(6)
+        first = 400
+        builder = support.new_builder(first + SHOT_SPACING * 5 + 32)
+        line, header = support.configure(builder, support.FIRST_LINE, lags={PAIR: [0]},
+                                         cancel=[PAIR], adapt={PAIR: 2})
+        rows = support.leakage_rows(support.sparse_code(rng), 2, 3, 0.2)
+        for k in range(5):
+            t0 = first + SHOT_SPACING * k
+            builder.shot_strobe(t0 - 1, 1)
+            builder.samples(t0, rows + rows[:30] if k == 2 else rows)
+        clocks = builder.clocks
+        late = clocks.ring_edge_after(clocks.core_edge(first + 2 * SHOT_SPACING + 100))
+        builder.commit(builder.write(late, TOP, PAIR, 0x83))
+        shots = simulate(builder.build()).shots
+        self.assertTrue(shots[2].long and shots[3].apply)
+        self.assertEqual((shots[2].step[PAIR], shots[3].step[PAIR]), (2, 3))
+        self.assertEqual(shots[3].coef, shots[4].coef)
+        self.assertNotEqual(shots[2].coef, shots[3].coef)
+
+    def test_core_reset_after_long_shot(self):
+        # the shots after the reset adapt as after any reset, from the second on
+        rng = random.Random(6)
+        first = 400
+        reset_at = first + SHOT_BINS + 40
+        later = reset_at + 400
+        builder = support.new_builder(later + SHOT_SPACING * 4 + 32)
+        line, header = support.configure(builder, support.FIRST_LINE, lags={PAIR: [0]},
+                                         cancel=[PAIR], adapt={PAIR: 1})
+        rows = support.leakage_rows(support.sparse_code(rng), 2, 3, 0.2)
+        builder.shot_strobe(first - 1, 1)
+        builder.samples(first, rows + rows[:10])
+        builder.core_reset(reset_at, 4)
+        edges = [later + SHOT_SPACING * k for k in range(4)]
+        for t0 in edges:
+            builder.shot_strobe(t0 - 1, 1)
+            builder.samples(t0, rows)
+        line = builder.clocks.ring_edge_after(builder.clocks.core_edge(reset_at + 100))
+        builder.commit(line)
+        trace = simulate(builder.build())
+        shots = trace.shots
+        self.assertTrue(shots[0].long and shots[1].apply)
+        self.assertEqual(shots[1].coef, shots[2].coef)
+        self.assertTrue(all(c == 0 for c in shots[2].coef[PAIR]))
+        self.assertTrue(all(c != 0 for c in shots[3].coef[PAIR]))
+        started, accepted = trace.counters[-1][1]
+        self.assertEqual(started[2], 0)
+
     def test_readback_order(self):
         stimulus, _ = support.leakage_case(3, 1, 0.2)
         trace = simulate(stimulus)
