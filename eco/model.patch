diff --git a/model/tests/test_clipped.py b/model/tests/test_clipped.py
new file mode 100644
index 0000000..1947e8f
--- /dev/null
+++ b/model/tests/test_clipped.py
@@ -0,0 +1,197 @@
+import unittest
+
+import support
+from xtc_arith import (LATENCY, NUM_ZONES, SHOT_BINS, SHOT_SPACING, replica8,
+                       residual8, unpack_readback, update_coefficient)
+from xtc_model import Simulator
+
+# channel 2 is the victim, with pair 4 on channel 1 and pair 5 on channel 3
+VICTIM = 2
+PAIRS = (4, 5)
+ZONE = 6
+# the correlators' clamp
+FULL_SCALE = (-2048, 2047)
+
+
+class Release20(Simulator):
+    clipped_codes = ()
+
+
+def zone_rows(bins, zone=ZONE):
+    # bins: {offset: (own, low, high)}, the victim and its two neighbours
+    rows = [[0] * 8 for _ in range(SHOT_BINS)]
+    for offset, (own, low, high) in bins.items():
+        rows[16 * zone + offset][VICTIM - 1:VICTIM + 2] = [low, own, high]
+    return rows
+
+
+def run(rows, shots=3, simulator=Simulator, energy_min=None, pairs=PAIRS, cut_bin=None,
+        before=None):
+    builder = support.new_builder(400 + SHOT_SPACING * shots + 32)
+    line, header = support.configure(builder, support.FIRST_LINE, lags={q: [0] for q in pairs},
+                                     cancel=pairs, adapt={q: 2 for q in pairs},
+                                     energy_min=energy_min)
+    first = support.first_shot_edge(builder, header)
+    for k in range(shots):
+        t0 = first + SHOT_SPACING * k
+        builder.shot_strobe(t0 - 1, 1)
+        builder.samples(t0, rows[:cut_bin] if k == 0 and cut_bin else rows)
+        if before and k == 1:
+            # samples on the edges ahead of bin 0, outside any shot
+            builder.samples(t0 - len(before), before)
+    return simulator(builder.build()).run()
+
+
+def statistics(trace, zone=ZONE, shot=1):
+    # {pair: (P, E)} of the zone as shot `shot` reads it back
+    found = {}
+    for partition, pair, where, word, _ in trace.shots[shot].readbacks:
+        if where == zone:
+            fields = unpack_readback(word)
+            found[4 * partition + pair] = (fields["power"], fields["energy"])
+    return found
+
+
+def by_hand(bins, clipped=FULL_SCALE):
+    # P and E of pairs 4 and 5 in a shot with c = 0, where r = 16x
+    power, energy = [0, 0], [0, 0]
+    for own, low, high in bins.values():
+        if own in clipped:
+            continue
+        r8 = residual8(16 * own)
+        for side, replica in enumerate((low, high)):
+            y8 = replica8(replica)
+            power[side] += r8 * y8
+            energy[side] += y8 * y8
+    return {4: (power[0], energy[0]), 5: (power[1], energy[1])}
+
+
+def coefficients(trace, shot=2, zone=ZONE, pairs=PAIRS):
+    return [trace.shots[shot].coef[q][zone] for q in pairs]
+
+
+class ClippedBins(unittest.TestCase):
+    MIXED = {2: (600, 320, -300), 5: (2047, 640, 500), 9: (-2048, -640, 700), 12: (-900, 200, 260)}
+
+    def test_full_scale_bins_leave_both_pairs(self):
+        trace = run(zone_rows(self.MIXED))
+        found = statistics(trace)
+        self.assertEqual({q: found[q] for q in PAIRS}, by_hand(self.MIXED))
+        self.assertNotEqual(by_hand(self.MIXED), by_hand(self.MIXED, clipped=()))
+        old = statistics(run(zone_rows(self.MIXED), simulator=Release20))
+        self.assertEqual({q: old[q] for q in PAIRS}, by_hand(self.MIXED, clipped=()))
+
+    def test_each_full_scale_code_alone(self):
+        for code in FULL_SCALE:
+            bins = {3: (700, 400, 350), 8: (code, 900, -800), 11: (-500, 300, 420)}
+            trace = run(zone_rows(bins))
+            found = statistics(trace)
+            self.assertEqual({q: found[q] for q in PAIRS}, by_hand(bins), code)
+            old = run(zone_rows(bins), simulator=Release20)
+            self.assertNotEqual(coefficients(trace), coefficients(old), code)
+
+    def test_codes_inside_full_scale_count(self):
+        for code in (2046, -2047):
+            bins = {3: (700, 400, 350), 8: (code, 900, -800), 11: (-500, 300, 420)}
+            trace = run(zone_rows(bins))
+            found = statistics(trace)
+            self.assertEqual({q: found[q] for q in PAIRS}, by_hand(bins, clipped=()), code)
+            old = run(zone_rows(bins), simulator=Release20)
+            self.assertEqual(trace.shots[2].coef, old.shots[2].coef)
+
+    def test_first_and_last_bins_of_a_zone(self):
+        for offset in (0, 15):
+            bins = {offset: (2047, 700, 650), 7: (800, 500, -450)}
+            bins[1 if offset == 0 else 14] = (-600, 380, 410)
+            found = statistics(run(zone_rows(bins)))
+            self.assertEqual({q: found[q] for q in PAIRS}, by_hand(bins), offset)
+            self.assertNotEqual(by_hand(bins), by_hand(bins, clipped=()))
+
+    def test_fully_clipped_zone_gets_no_update(self):
+        bins = {offset: (2047 if offset % 3 else -2048, 600 + 10 * offset, 500)
+                for offset in range(16)}
+        trace = run(zone_rows(bins))
+        found = statistics(trace)
+        self.assertEqual([found[q] for q in PAIRS], [(0, 0), (0, 0)])
+        self.assertEqual(coefficients(trace), [0, 0])
+        old = run(zone_rows(bins), simulator=Release20)
+        self.assertTrue(all(c != 0 for c in coefficients(old)))
+
+    def test_energy_floor_takes_the_reduced_energy(self):
+        # three bins of y8 = 4 give E = 48 on pair 5, below 16 times the
+        # default floor; the clipped bin of y8 = 4 would bring it to 64
+        bins = {4: (900, 0, 128), 6: (700, 0, 128), 10: (-300, 0, 128), 13: (2047, 0, 128)}
+        trace = run(zone_rows(bins))
+        power, energy = statistics(trace)[5]
+        self.assertEqual((power, energy), by_hand(bins)[5])
+        self.assertEqual(energy, 48)
+        self.assertEqual(coefficients(trace), [0, 0])
+        old = run(zone_rows(bins), simulator=Release20)
+        self.assertEqual(statistics(old)[5][1], 64)
+        self.assertNotEqual(coefficients(old)[1], 0)
+        self.assertEqual(coefficients(old)[1], update_coefficient(0, *by_hand(bins, clipped=())[5],
+                                                                  2, 4, 1, 1, 1, 1))
+        # with no floor, the reduced statistics alone move it
+        bare = run(zone_rows(bins), energy_min=0)
+        self.assertEqual(coefficients(bare)[1],
+                         update_coefficient(0, power, energy, 2, 0, 1, 1, 1, 1))
+        self.assertNotEqual(coefficients(bare)[1], 0)
+
+    def test_clipped_neighbour_still_counts(self):
+        bins = {5: (800, 2047, -2048), 9: (-700, 300, 500)}
+        found = statistics(run(zone_rows(bins)))
+        self.assertEqual({q: found[q] for q in PAIRS}, by_hand(bins))
+        self.assertEqual(replica8(2047), 64)
+
+    def test_other_channel_of_the_partition_counts(self):
+        # channel 3 is not clipped on the bin where channel 2 is, and its
+        # pairs 6 and 7 take the bin with channel 2 at full scale as replica
+        rows = zone_rows({5: (2047, 600, 900)})
+        rows[16 * ZONE + 5][4] = -700
+        trace = run(rows, pairs=(4, 5, 6, 7))
+        found = statistics(trace)
+        r8 = residual8(16 * 900)
+        self.assertEqual(found[6], (r8 * replica8(2047), replica8(2047) ** 2))
+        self.assertEqual(found[7], (r8 * replica8(-700), replica8(-700) ** 2))
+        self.assertEqual([found[q] for q in PAIRS], [(0, 0), (0, 0)])
+
+    def test_cleaned_samples_do_not_change(self):
+        # the rule acts on the statistics alone, so outputs part from
+        # release 2.0's only in the shot that uses the first update
+        trace = run(zone_rows(self.MIXED))
+        old = run(zone_rows(self.MIXED), simulator=Release20)
+        t2 = trace.shots[2].t0
+        self.assertEqual(trace.core[:t2 + LATENCY - 1], old.core[:t2 + LATENCY - 1])
+        self.assertNotEqual(trace.core[t2 + LATENCY - 1:], old.core[t2 + LATENCY - 1:])
+        self.assertEqual(trace.ring, old.ring)
+        self.assertEqual([len(s.readbacks) for s in trace.shots],
+                         [len(s.readbacks) for s in old.shots])
+
+    def test_cut_shot_and_samples_outside_any_shot(self):
+        # shot 0 is cut after the zone, and full-scale samples ahead of
+        # shot 1's bin 0 belong to no shot
+        before = [[0, 0, 2047, 0, 0, 0, 0, 0], [0, 600, -2048, 500, 0, 0, 0, 0]]
+        rows = zone_rows(self.MIXED)
+        rows[0][VICTIM - 1:VICTIM + 2] = [400, 800, -350]
+        trace = run(rows, shots=4, cut_bin=16 * ZONE + 40, before=before)
+        self.assertEqual(trace.shots[0].end, "cut")
+        self.assertEqual({q: (trace.shots[0].power[q][ZONE], trace.shots[0].energy[q][ZONE])
+                          for q in PAIRS}, by_hand(self.MIXED))
+        plain = run(rows, shots=4, cut_bin=16 * ZONE + 40)
+        for shot, other in zip(trace.shots, plain.shots):
+            self.assertEqual((shot.power, shot.energy, shot.coef),
+                             (other.power, other.energy, other.coef))
+        old = run(rows, shots=4, cut_bin=16 * ZONE + 40, before=before, simulator=Release20)
+        self.assertEqual(trace.shots[2].coef, old.shots[2].coef)
+        self.assertNotEqual(trace.shots[3].coef, old.shots[3].coef)
+
+    def test_release_20_counts_every_bin(self):
+        self.assertEqual(Release20.clipped_codes, ())
+        self.assertEqual(set(Simulator.clipped_codes), set(FULL_SCALE))
+        trace = run(zone_rows(self.MIXED), simulator=Release20)
+        zones = [z for z in range(NUM_ZONES) if any(trace.shots[2].coef[q][z] for q in PAIRS)]
+        self.assertEqual(zones, [ZONE])
+
+
+if __name__ == "__main__":
+    unittest.main()
diff --git a/model/xtc_arith.py b/model/xtc_arith.py
index 96b9d92..c4719fd 100644
--- a/model/xtc_arith.py
+++ b/model/xtc_arith.py
@@ -15,6 +15,8 @@ DEFAULT_STEP = 4
 MIN_STEP = 2
 DEFAULT_ENERGY_MIN = 4
 DEFAULT_NUM_LAGS = 6
+# own sample codes at the correlators' clamp, whose bins add nothing to P or E
+CLIPPED_CODES = (-2048, 2047)
 
 
 def saturate(value, bits):
diff --git a/model/xtc_model.py b/model/xtc_model.py
index 528db21..7cd80cb 100644
--- a/model/xtc_model.py
+++ b/model/xtc_model.py
@@ -4,10 +4,10 @@ from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from xtc_arith import (APPLY_EDGES, CLEAR_CYCLES, COPY_EDGES, DEFAULT_NUM_LAGS,  # noqa: E402
-                       LATENCY, NUM_CHANNELS, NUM_PAIRS, NUM_PARTITIONS, NUM_ZONES, SHOT_BINS,
-                       SHOT_SPACING, cleaned_sample, fetched_zones, pack_readback,
-                       replica8, residual8, update_coefficient)
+from xtc_arith import (APPLY_EDGES, CLEAR_CYCLES, CLIPPED_CODES, COPY_EDGES,  # noqa: E402
+                       DEFAULT_NUM_LAGS, LATENCY, NUM_CHANNELS, NUM_PAIRS, NUM_PARTITIONS,
+                       NUM_ZONES, SHOT_BINS, SHOT_SPACING, cleaned_sample, fetched_zones,
+                       pack_readback, replica8, residual8, update_coefficient)
 from xtc_ring import PartitionConfig, RingNode, TopConfig, snapshot_address  # noqa: E402
 from xtc_stimulus import (CMD_COMMIT, CMD_READ, CMD_WRITE, MIN_RING_RESET,  # noqa: E402
                           RING_PERIOD_PS, TOP, ZERO_SAMPLES, Clocks)
@@ -108,6 +108,8 @@ class Trace:
 class Simulator:
     # release 1.3 let the shot after a long shot adapt from its statistics
     long_shots_adapt = False
+    # releases up to 2.0 count every bin of a shot, clipped or not
+    clipped_codes = CLIPPED_CODES
 
     def __init__(self, stimulus, num_lags=DEFAULT_NUM_LAGS, timing=NOMINAL):
         self.stim = stimulus
@@ -500,6 +502,8 @@ class Simulator:
                 coefs.append(shot.coef[q][zone] if use else 0)
             r = cleaned_sample(x[channel], coefs[0], replicas[0], coefs[1], replicas[1])
             cleaned.append(r)
+            if x[channel] in self.clipped_codes:
+                continue
             r8 = residual8(r)
             for side in (0, 1):
                 q = 2 * channel + side
