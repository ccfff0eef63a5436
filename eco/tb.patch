--- a/tb/sorrento_xtc_tb.sv
+++ b/tb/sorrento_xtc_tb.sv
@@ -668,7 +668,7 @@
     end
     period_ps = longint'(period_ns * 1000.0);
     if (!$value$plusargs("cases=%s", case_root))
-      case_root = "tests/cases";
+      case_root = "build/eco1/src/tests/cases";
     folder = {case_root, "/", test_name};
 
     load_case();
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -11,7 +11,7 @@
 
 from xtc_arith import (COPY_EDGES, DEFAULT_NUM_LAGS as NUM_LAGS, LAG_MAX, LAG_MIN,  # noqa: E402
                        LATENCY, NUM_CHANNELS, NUM_ZONES, SHOT_BINS, SHOT_SPACING,
-                       pair_neighbour)
+                       pair_neighbour, unpack_readback)
 from xtc_model import STAGING_RESET_EDGE, Group, Simulator, Trace, expected  # noqa: E402
 from xtc_stimulus import (CMD_COMMIT, CMD_NONE, CMD_READ, CMD_WRITE, RING_PERIOD_PS,  # noqa: E402
                           TOP, Builder)
@@ -841,6 +841,8 @@
         streams = [own_stream(rng, codes[c], length, rng.randint(14, 20))
                    for c in range(NUM_CHANNELS)]
         builder.samples(t0 - margin, mixed_rows(streams, leaks, lags))
+        # valid low on the edge after bin 1,023 alone, so that no shot is long
+        builder.invalid(t0 + SHOT_BINS, 1)
         builder.shot_strobe(t0 - 1, 1)
 
     # then every slot of every pair, with cancellation and adaptation on
@@ -856,6 +858,7 @@
                                          adapt={q: 1 for q in range(16)} if config == 0 else None)
         t0 = max(edges[-1] + SHOT_SPACING, apply_shot(builder, header))
         builder.samples(t0 - margin, burst_rows(rng, SHOT_BINS + 2 * margin + 16))
+        builder.invalid(t0 + SHOT_BINS, 1)
         builder.shot_strobe(t0 - 1, 1)
         edges.append(t0)
         sweep.append(slot_lags)
@@ -873,7 +876,9 @@
         expected_values = [0x80 | (lags[q][slot] & 0x1F) if slot < 4 else 0 for _, q, slot in reads]
         require([value for _, _, value in values] == expected_values, "slot read values")
         require(all(any(shots_seen[shots - 1].coef[q]) for q in victims), "victims adapt")
-        require(all(s.long for s in shots_seen), "samples run past every shot")
+        require(not any(s.long for s in shots_seen)
+                and all(builder.valid[t0 + SHOT_BINS + 1] for t0 in edges),
+                "samples resume one edge after every shot")
         taken = {(q, slot): set() for q in range(16) for slot in range(NUM_LAGS)}
         for shot, slot_lags in zip(shots_seen[shots:], sweep):
             require(shot.apply and shot.cancel == [1] * 16, "sweep shot at %d applies" % shot.t0)
@@ -1792,6 +1797,135 @@
     return builder, verify
 
 
+class Release13(Simulator):
+    long_shots_adapt = True
+
+
+def long_shots(ring_start_ps=20625):
+    # shots 2, 6, 8, 11, 13 and 16 are long, shot 2 by one sample and shot 6
+    # with strobe_adapt low. Shot 4 drops valid for the edge after its bin
+    # 1,023 alone, shot 9 is cut short and shot 12 applies a commit of step
+    # code 3. A core reset follows shot 13.
+    rng = random.Random(2323)
+    scene = Scene(rng)
+    victims = sorted(scene.leaks)
+    first = 1000
+    cut_bin = 300
+    extra = {2: 1, 6: 30, 8: 30, 11: 30, 13: 30, 16: 30}
+    builder = start(first + 18 * SHOT_SPACING + 1000, ring_start_ps)
+    line, header = builder.configure(FIRST_LINE, lags=scene.lags, cancel=victims,
+                                     adapt={q: 2 for q in victims})
+    require(apply_shot(builder, header) <= first, "long_shots configuration is late")
+    edges = [first + SHOT_SPACING * k for k in range(14)]
+    for k, t0 in enumerate(edges):
+        bins = cut_bin if k == 9 else SHOT_BINS + extra.get(k, 0)
+        scene.shot(builder, t0, adapt=int(k != 6), bins=bins)
+    gap = edges[4] + SHOT_BINS
+    builder.samples(gap + 1, scene.rows(30))
+
+    # step code 3 committed during shot 11
+    builder.configure(after_core(builder, edges[11] + 200), adapt={q: 3 for q in victims})
+
+    # long-shot counter, well clear of its changes and of the reset
+    reads = []
+    for k in (2, 6, 13):
+        reads.append(after_core(builder, edges[k] + SHOT_BINS + 120))
+        builder.read(reads[-1], TOP, 0x22)
+    reset_at = edges[13] + SHOT_BINS + 300
+    builder.core_reset(reset_at, 4)
+    reads.append(after_core(builder, reset_at + 140))
+    builder.read(reads[-1], TOP, 0x22)
+    recommit = reads[-1] + 4
+    builder.commit(recommit)
+    later = max(apply_shot(builder, recommit), reset_at + 400)
+    for k in range(3):
+        edges.append(later + SHOT_SPACING * k)
+        scene.shot(builder, edges[-1], bins=SHOT_BINS + extra.get(len(edges) - 1, 0))
+    reads.append(after_core(builder, edges[-1] + SHOT_BINS + 120))
+    builder.read(reads[-1], TOP, 0x22)
+    builder.truncate(after_ring(builder, reads[-1] + 10))
+
+    def shortened(stimulus, k):
+        # long shot k ended after its bin 1,023
+        valid = list(stimulus.valid)
+        valid[edges[k] + SHOT_BINS:edges[k] + SHOT_BINS + extra[k]] = [0] * extra[k]
+        return replace(stimulus, valid=valid)
+
+    def moved(other, core, k):
+        # det lines of shot k that another run gives otherwise
+        window = range(edges[k] + LATENCY - 1, edges[k] + LATENCY - 1 + SHOT_BINS)
+        return sum(1 for n in window if other.core[n] != core[n])
+
+    def unchanged(shot):
+        return all(new == unpack_readback(word)["coefficient"]
+                   for _, _, _, word, new in shot.readbacks)
+
+    def adapted(before, after):
+        return sum(1 for q in victims for z in range(NUM_ZONES)
+                   if before.coef[q][z] != after.coef[q][z])
+
+    def verify(trace, core, ring):
+        shots = trace.shots
+        require([s.t0 for s in shots] == edges, "long_shots bin 0 edges")
+        require([k for k, s in enumerate(shots) if s.long] == sorted(extra), "long shots")
+        require([k for k, s in enumerate(shots) if not s.complete] == [9]
+                and shots[9].cut_bin == cut_bin, "every shot complete but the cut one")
+        require(builder.valid[edges[2] + SHOT_BINS] and not builder.valid[edges[2] + SHOT_BINS + 1],
+                "shot 2 runs one sample long")
+        require(not builder.valid[gap] and builder.valid[gap + 1] and not shots[4].long,
+                "shot 4 drops valid at bin 1,024 alone")
+        require(shots[6].adapt == 0 and all(shots[k].adapt for k in range(len(shots)) if k != 6),
+                "adaptation flags")
+        require(shots[12].apply and shots[11].step[victims[0]] == 2
+                and shots[12].step[victims[0]] == 3, "shot 12 applies step code 3")
+        require(shots[14].apply and not shots[14].zero_coef and shots[14].t0 > reset_at,
+                "shot 14 follows the reset and applies the staging again")
+        require(adapted(shots[1], shots[2]) > 100 and adapted(shots[2], shots[3]) > 100,
+                "coefficients move before the first long shot")
+
+        # after a long shot every write carries c unchanged, the shot after
+        # that adapts again, and a drop of valid at bin 1,024 is no long shot
+        for k in (2, 6, 8, 11):
+            writes = shots[k + 1].readbacks
+            require(writes and unchanged(shots[k + 1]),
+                    "shot %d after a long shot writes" % (k + 1))
+            require(all(unpack_readback(word)["complete"] for _, _, _, word, _ in writes),
+                    "shot %d reads a complete bank" % (k + 1))
+            require(shots[k + 2].coef == shots[k + 1].coef,
+                    "shot %d coefficients after a long shot" % (k + 2))
+        require(len(shots[9].readbacks) == 16 * 20, "the cut shot fetches zones 0 to 19")
+        require(shots[11].coef == shots[9].coef, "no update from the cut shot")
+        for k in (4, 5, 6, 8, 11, 15):
+            require(adapted(shots[k], shots[k + 1]) > 100, "shot %d adapts" % k)
+
+        # each long shot shows in the outputs two shots on
+        stimulus = builder.build()
+        base = Release13(stimulus).run()
+        require(base.core[:edges[4] + LATENCY - 1] == core[:edges[4] + LATENCY - 1]
+                and moved(base, core, 4) > 50, "the rule of release 1.3 shows first in shot 4")
+        for k, shown in ((2, 4), (8, 10), (11, 13)):
+            other = Simulator(shortened(stimulus, k)).run()
+            require(moved(other, core, shown) > 50,
+                    "shot %d made complete does not show in shot %d" % (k, shown))
+        adapt = list(stimulus.adapt)
+        adapt[edges[6] - 1] = 1
+        require(moved(Release13(replace(stimulus, adapt=adapt)).run(), base.core, 8) > 50,
+                "the flag of shot 6 does not show in shot 8 under release 1.3")
+
+        # the reset clears the coefficients and both banks
+        require(all(c == 0 for s in shots[14:16] for row in s.coef for c in row),
+                "coefficients cleared by the reset")
+        require(unchanged(shots[14]) and not any(unpack_readback(word)["complete"]
+                                                  for _, _, _, word, _ in shots[14].readbacks),
+                "no complete bank after the reset")
+
+        values = [ring[m + 7] for m in reads]
+        require(values == [(1, 1, count) for count in (1, 2, 5, 0, 1)],
+                "long-shot counter %s" % values)
+        require(all(line[0] for line in core), "long_shots leaves clk cycles unchecked")
+    return builder, verify
+
+
 # runs
 
 CASES = {
@@ -1799,7 +1933,7 @@
     "reset_core": (reset_core, commit_core_reset),
     "reset_ring": (reset_ring, commit_ring_reset),
     "reset_min": (reset_min, transfer_resets),
-    "framing": (framing, short_shot),
+    "framing": (framing, short_shot, long_shots),
     "commit_sweep": (commit_sweep,),
     "cancel_off_adapt": (cancel_off_adapt, energy_floor),
     "step_zero": (step_zero, step_joint),
