diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 7c295bc..b00059f 100755
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -9,9 +9,10 @@ from pathlib import Path
 ROOT = Path(__file__).resolve().parents[2]
 sys.path.insert(0, str(ROOT / "model"))
 
-from xtc_arith import (COPY_EDGES, DEFAULT_NUM_LAGS as NUM_LAGS, LAG_MAX, LAG_MIN,  # noqa: E402
-                       LATENCY, NUM_CHANNELS, NUM_ZONES, SHOT_BINS, SHOT_SPACING,
-                       pair_neighbour, unpack_readback)
+from xtc_arith import (CLIPPED_CODES, COPY_EDGES, DEFAULT_NUM_LAGS as NUM_LAGS,  # noqa: E402
+                       LAG_MAX, LAG_MIN, LATENCY, NUM_CHANNELS, NUM_ZONES, SHOT_BINS,
+                       SHOT_SPACING, cleaned_sample, pair_neighbour, replica8, residual8,
+                       unpack_readback)
 from xtc_model import (STAGING_RESET_EDGE, AmbiguityError, Group, Simulator, Trace,  # noqa: E402
                        expected)
 from xtc_stimulus import (CLK_PERIOD_PS, CMD_COMMIT, CMD_NONE, CMD_READ, CMD_WRITE,  # noqa: E402
@@ -2039,6 +2040,214 @@ def long_shot_reset(ring_start_ps=20625):
     return builder, verify
 
 
+class Release20(Simulator):
+    clipped_codes = ()
+
+
+def clipped_rule(codes):
+    return type("Clipped", (Simulator,), {"clipped_codes": tuple(codes)})
+
+
+def clipped_bins(ring_start_ps=23125):
+    # Shot 0 is a zero-coefficient shot and shot 1, which applies the
+    # configuration, is cut short. Shot 2's statistics set the coefficients
+    # that shot 4 uses, so each loaded zone shows there, in shot 4 alone.
+    # Channels 2 to 5 are the victims, each zone loading one of them.
+    rng = random.Random(2121)
+    victims = (2, 3, 4, 5)
+    pairs = [2 * channel + side for channel in victims for side in (0, 1)]
+    builder = start(5 * SHOT_SPACING + 400, ring_start_ps)
+    line, header = builder.configure(FIRST_LINE, lags={q: [0] for q in pairs}, cancel=pairs,
+                                     adapt={q: 2 for q in pairs})
+    edges = [200 + SHOT_SPACING * k for k in range(5)]
+    require(apply_shot(builder, header) <= edges[1], "clipped_bins configuration is late")
+
+    rows = [[0] * NUM_CHANNELS for _ in range(SHOT_BINS)]
+
+    def load(zone, channel, offset, own, low=None, high=None):
+        row = rows[16 * zone + offset]
+        row[channel] = own
+        for neighbour, value in ((channel - 1, low), (channel + 1, high)):
+            if value is None:
+                value = rng.choice((-1, 1)) * rng.randint(300, 800)
+            row[neighbour] = value
+
+    def counted(zone, channel, offsets):
+        for offset in offsets:
+            load(zone, channel, offset, rng.choice((-1, 1)) * rng.randint(300, 900))
+
+    # one full-scale bin beside counted ones: each code on each victim, and
+    # the codes one step inside full scale, which still count
+    shown = []
+    inside = []
+    for number, (code, channel) in enumerate([(code, channel) for code in (2047, -2048, 2046, -2047)
+                                               for channel in victims]):
+        zone = 1 + 2 * number
+        offset = rng.randrange(1, 15)
+        counted(zone, channel, [offset - 1, offset + 1]
+                + rng.sample([k for k in range(16) if abs(k - offset) > 1], 2))
+        load(zone, channel, offset, code)
+        (shown if code in (2047, -2048) else inside).append((zone, channel, {code}))
+
+    # every bin of the zone clipped, one sign throughout
+    for zone, channel, code in ((33, 3, 2047), (35, 4, -2048)):
+        for offset in range(16):
+            load(zone, channel, offset, code, rng.randint(300, 800), rng.randint(300, 800))
+        shown.append((zone, channel, {code}))
+    whole = [33, 35]
+
+    # full-scale bins on the first bin, the last and both, with counted bins
+    # on the far side of the zone's edge
+    for zone, channel, ends in ((37, 2, {0: 2047}), (40, 5, {15: -2048}),
+                                (43, 4, {0: -2048, 15: 2047})):
+        counted(zone, channel, rng.sample(range(1, 15), 4))
+        for offset, code in ends.items():
+            load(zone, channel, offset, code)
+            if offset:
+                counted(zone + 1, channel, [0])
+            else:
+                counted(zone - 1, channel, [15])
+        shown.append((zone, channel, set(ends.values())))
+
+    # y8 = 4 on three counted bins gives E = 48, below the default floor's
+    # 64, and the full-scale bin would bring it to 64
+    floor = []
+    for zone, channel, code in ((47, 3, 2047), (49, 4, -2048)):
+        offsets = rng.sample(range(16), 4)
+        for offset in offsets[:3]:
+            load(zone, channel, offset, rng.choice((-1, 1)) * rng.randint(300, 900),
+                 rng.choice((-128, 128)), rng.choice((-128, 128)))
+        load(zone, channel, offsets[3], code, 128, -128)
+        shown.append((zone, channel, {code}))
+        floor.append((zone, channel))
+
+    # zone 0 opens on counted bins of channels 3 and 4, next to full-scale
+    # samples ahead of shot 2's bin 0
+    counted(0, 3, [5, 11])
+    counted(0, 4, [8, 14])
+    rows[0][2:6] = [450, -600, 700, 350]
+    ahead = [[0, 0, 500, 2047, 600, 0, 0, 0], [0, 0, -400, 2047, -2048, 400, 0, 0]]
+
+    cut_bin = 16 * 20 + 5
+    for k, t0 in enumerate(edges):
+        builder.shot_strobe(t0 - 1, 1)
+        builder.samples(t0, rows[:cut_bin] if k == 1 else rows)
+    # outside any shot: after the cut, ahead of shot 2 and past its end
+    builder.samples(edges[1] + cut_bin + 10, rows[16:64])
+    builder.samples(edges[2] - len(ahead), ahead)
+    builder.samples(edges[2] + SHOT_BINS + 1, rows[16 * 33:16 * 33 + 8])
+    outside = [n for n in range(builder.core_cycles) if builder.valid[n]
+               and not any(t0 <= n < t0 + (cut_bin if k == 1 else SHOT_BINS)
+                           for k, t0 in enumerate(edges))]
+
+    reads = []
+    line = after_core(builder, edges[-1] + SHOT_BINS + 120)
+    for address in (0x20, 0x21, 0x22):
+        reads.append(line)
+        line = builder.read(line, TOP, address)
+    builder.truncate(after_ring(builder, line + 10))
+
+    def readback(shot, q, zone):
+        for partition, pair, where, word, new in shot.readbacks:
+            if 4 * partition + pair == q and where == zone:
+                fields = unpack_readback(word)
+                return fields["power"], fields["energy"], fields["coefficient"], new
+        raise CaseError("no readback of pair %d zone %d" % (q, zone))
+
+    def zone_lines(zone):
+        start = edges[4] + 16 * zone + LATENCY - 1
+        return range(start, start + 16)
+
+    def shows(trace, other, zone, channel):
+        # each pair's coefficient alone moves a cleaned sample of the zone
+        used = [trace.shots[4].coef[2 * channel + side][zone] for side in (0, 1)]
+        for side in (0, 1):
+            moved = list(used)
+            moved[side] = other.shots[4].coef[2 * channel + side][zone]
+            if moved == used:
+                return False
+            zone_rows = rows[16 * zone:16 * zone + 16]
+            if all(cleaned_sample(row[channel], used[0], row[channel - 1], used[1], row[channel + 1])
+                   == cleaned_sample(row[channel], moved[0], row[channel - 1], moved[1],
+                                     row[channel + 1]) for row in zone_rows):
+                return False
+        return True
+
+    def verify(trace, core, ring):
+        shots = trace.shots
+        require([s.t0 for s in shots] == edges, "clipped_bins bin 0 edges")
+        require(shots[0].zero_coef and not shots[0].apply, "shot 0 is a zero-coefficient shot")
+        require(shots[1].apply and (shots[1].end, shots[1].cut_bin) == ("cut", cut_bin),
+                "shot 1 applies and is cut short")
+        require(all(s.complete and not s.long for s in shots[2:]), "shots 2 to 4 complete")
+        require(all(s.cancel[q] and s.adapt_enable[q] for s in shots[1:] for q in pairs),
+                "victim pairs cancel and adapt")
+        require([ring[m + 7] for m in reads] == [(1, 1, 5), (1, 1, 1), (1, 1, 0)],
+                "shot counters %s" % [ring[m + 7] for m in reads])
+        require(all(line[0] for line in core), "clipped_bins leaves clk cycles unchecked")
+        require({channel for _, channel, codes in shown[:8]} == set(victims),
+                "each code on each victim")
+
+        # release 2.0 gives the same outputs up to shot 4, so the clipped
+        # bins of the zero-coefficient shot, the cut shot and outside any
+        # shot change nothing, and in shot 4 it differs in every loaded zone
+        stimulus = builder.build()
+        first = edges[4] + LATENCY - 1
+        old = Release20(stimulus).run()
+        require(old.core[:first] == core[:first], "release 2.0 differs ahead of shot 4")
+        for zone, channel, _ in shown:
+            require(shows(trace, old, zone, channel),
+                    "zone %d of channel %d does not show release 2.0's rule" % (zone, channel))
+            require(any(old.core[n] != core[n] for n in zone_lines(zone)),
+                    "zone %d is the same in release 2.0" % zone)
+        for zone, channel, _ in inside:
+            require(all(old.shots[4].coef[2 * channel + side][zone]
+                        == shots[4].coef[2 * channel + side][zone] for side in (0, 1)),
+                    "zone %d moves with release 2.0's rule" % zone)
+            require(all(old.core[n] == core[n] for n in zone_lines(zone)),
+                    "zone %d differs in release 2.0" % zone)
+
+        # each full-scale code alone, and the codes inside it, show
+        for codes in ((2047,), (-2048,), (-2048, -2047, 2046, 2047)):
+            other = clipped_rule(codes)(stimulus).run()
+            for zone, channel, loaded in shown + inside:
+                if loaded & set(CLIPPED_CODES) != loaded & set(codes):
+                    require(shows(trace, other, zone, channel),
+                            "zone %d of channel %d does not tell %s" % (zone, channel, codes))
+
+        # a fully clipped zone reads back nothing and keeps its coefficient;
+        # the floor takes the reduced E
+        for zone in whole:
+            channel = next(c for z, c, _ in shown if z == zone)
+            for q in (2 * channel, 2 * channel + 1):
+                power, energy, fetched, new = readback(shots[3], q, zone)
+                require((power, energy, new) == (0, 0, fetched), "zone %d of pair %d" % (zone, q))
+                require(readback(old.shots[3], q, zone)[3] != fetched,
+                        "zone %d keeps pair %d in release 2.0" % (zone, q))
+        for zone, channel in floor:
+            for q in (2 * channel, 2 * channel + 1):
+                _, energy, fetched, new = readback(shots[3], q, zone)
+                _, energy_old, _, new_old = readback(old.shots[3], q, zone)
+                require((energy, energy_old) == (48, 64) and new == fetched and new_old != fetched,
+                        "floor zone %d of pair %d: E %d and %d" % (zone, q, energy, energy_old))
+
+        # samples outside any shot add to no statistics, and those ahead of
+        # shot 2 sit next to its counted bin 0
+        require(len(outside) == 48 + len(ahead) + 8, "samples outside any shot")
+        quiet = list(stimulus.data)
+        for n in outside:
+            quiet[n] = (0,) * NUM_CHANNELS
+        plain = Simulator(replace(stimulus, data=quiet)).run()
+        require(all((a.power, a.energy, a.coef) == (b.power, b.energy, b.coef)
+                    for a, b in zip(plain.shots, shots)), "samples outside any shot count")
+        for channel in (3, 4):
+            row = rows[0]
+            require(all(residual8(16 * row[channel]) * replica8(row[neighbour])
+                        for neighbour in (channel - 1, channel + 1)),
+                    "bin 0 of channel %d adds nothing" % channel)
+    return builder, verify
+
+
 # runs
 
 CASES = {
@@ -2046,7 +2255,7 @@ CASES = {
     "reset_core": (reset_core, commit_core_reset),
     "reset_ring": (reset_ring, commit_ring_reset),
     "reset_min": (reset_min, transfer_resets),
-    "framing": (framing, short_shot, long_shots),
+    "framing": (framing, short_shot, long_shots, clipped_bins),
     "commit_sweep": (commit_sweep,),
     "cancel_off_adapt": (cancel_off_adapt, energy_floor),
     "step_zero": (step_zero, step_joint),
@@ -2150,7 +2359,7 @@ SPLIT_CASES = {
     "reset_min_5": (transfer_both,),
     "reset_min_6": (transfer_commit_early,),
     "reset_min_7": (transfer_commit_late,),
-    "framing_1": (framing,),
+    "framing_1": (framing, clipped_bins),
     "framing_2": (short_shot,),
     "framing_3": (long_shots_before_reset,),
     "framing_4": (long_shot_reset,),
