import random
import unittest

import support
from xtc_arith import LATENCY, SHOT_BINS, SHOT_SPACING
from xtc_model import AmbiguityError, expected, simulate
from xtc_stimulus import TOP, Builder

ROW = [5, -7, 100, -2048, 2047, 0, 1, -1]
OUT = LATENCY - 1


class Stimulus(unittest.TestCase):
    def test_ring_phase_is_checked(self):
        with self.assertRaises(ValueError):
            Builder(10, 20000)
        Builder(10, support.RING_START_PS)

    def test_samples_are_twelve_bits(self):
        builder = support.new_builder(40)
        with self.assertRaises(ValueError):
            builder.samples(5, [[2048] + [0] * 7])


class Latency(unittest.TestCase):
    def test_output_edge(self):
        self.assertEqual(LATENCY, 18)
        builder = support.new_builder(200)
        builder.samples(50, [ROW])
        builder.invalid(51, 1, [ROW])
        trace = simulate(builder.build())
        self.assertEqual(trace.core[50 + OUT - 1], (1, 0, 0, (0,) * 8))
        self.assertEqual(trace.core[50 + OUT], (1, 1, 0, tuple(16 * v for v in ROW)))
        self.assertEqual(trace.core[50 + OUT + 1], (1, 0, 0, (0,) * 8))

    def test_first_marks_bin_zero(self):
        builder = support.new_builder(600)
        builder.samples(300, [ROW] * 40)
        builder.shot_strobe(310, 1)
        trace = simulate(builder.build())
        firsts = [n for n, line in enumerate(trace.core) if line[2]]
        self.assertEqual(firsts, [311 + OUT])
        self.assertEqual(trace.shots[0].t0, 311)


class Cleaning(unittest.TestCase):
    def cancel_case(self, cancel_last):
        # channel 3 leaks into channel 2 two bins ahead; the last shot may
        # have cancellation turned off by a commit
        rng = random.Random(13)
        shots = 5
        first = 400
        builder = support.new_builder(first + SHOT_SPACING * shots + 32)
        line, header = support.configure(builder, support.FIRST_LINE, lags={5: [2]}, cancel=[5],
                                         adapt={5: 1})
        source = support.sparse_code(rng)
        for k in range(shots):
            t0 = first + SHOT_SPACING * k
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, support.leakage_rows(source, 2, 3, 0.25, lag=2))
        if not cancel_last:
            late = builder.clocks.ring_edge_after(builder.clocks.core_edge(first + 3 * SHOT_SPACING + 100))
            builder.commit(builder.write(late, 1, 0x20, 0x0))
        stimulus = builder.build()
        return stimulus, simulate(stimulus)

    def test_cleaned_matches_formula(self):
        stimulus, trace = self.cancel_case(True)
        shot = trace.shots[-1]
        self.assertTrue(any(shot.coef[5]))
        for i in range(SHOT_BINS):
            n = shot.t0 + i
            x = stimulus.data[n][2]
            y = stimulus.data[n + 2][3] if stimulus.valid[n + 2] else 0
            acc = shot.coef[5][i // 16] * y
            value = max(-32768, min(32767, 16 * x - ((acc + 64) >> 7)))
            self.assertEqual(trace.core[n + OUT][3][2], value, i)

    def test_cancel_off_gives_plain_samples(self):
        stimulus, trace = self.cancel_case(False)
        shot = trace.shots[-1]
        self.assertTrue(shot.apply)
        self.assertTrue(any(shot.coef[5]))
        for n in range(shot.t0, shot.t0 + SHOT_BINS):
            self.assertEqual(trace.core[n + OUT][3], tuple(16 * v for v in stimulus.data[n]))


class Framing(unittest.TestCase):
    def test_rearm_replaces_flag(self):
        builder = support.new_builder(600)
        builder.shot_strobe(300, 1)
        builder.shot_strobe(303, 0)
        builder.samples(305, [ROW] * 4)
        trace = simulate(builder.build())
        self.assertEqual((trace.shots[0].t0, trace.shots[0].adapt), (305, 0))

    def test_strobe_at_bin_zero_is_ignored(self):
        builder = support.new_builder(600)
        builder.shot_strobe(300, 1)
        builder.shot_strobe(305, 0)
        builder.samples(305, [ROW] * 4)
        trace = simulate(builder.build())
        self.assertEqual(len(trace.shots), 1)
        self.assertEqual((trace.shots[0].t0, trace.shots[0].adapt), (305, 1))

    def test_spacing(self):
        for gap, accepted in ((SHOT_SPACING - 1, False), (SHOT_SPACING, True)):
            builder = support.new_builder(400 + 2 * SHOT_SPACING)
            builder.shot_strobe(299, 1)
            builder.samples(300, [ROW] * 8)
            builder.shot_strobe(300 + gap - 1, 1)
            builder.samples(300 + gap, [ROW] * 8)
            trace = simulate(builder.build())
            self.assertEqual(len(trace.shots), 2 if accepted else 1, gap)

    def test_strobe_on_the_cutting_edge_is_refused_by_the_model(self):
        builder = support.new_builder(600)
        builder.shot_strobe(299, 1)
        builder.samples(300, [ROW] * 8)
        builder.shot_strobe(308, 1)
        with self.assertRaises(AmbiguityError):
            simulate(builder.build())

    def test_valid_gap_ends_the_shot(self):
        gap = 200

        def rows_for(k, source):
            rows = support.leakage_rows(source, 2, 3, 0.3)
            return rows if k < 3 else rows[:gap] + [None] + rows[gap + 1:]
        stimulus, edges = support.leakage_case(4, 1, 0.3, seed=8, rows_for=rows_for)
        trace = simulate(stimulus)
        shot = trace.shots[3]
        self.assertEqual((shot.end, shot.cut_bin), ("cut", gap))
        self.assertTrue(any(shot.coef[5]))
        t0 = edges[3]
        inside = outside = 0
        for n in range(t0, t0 + SHOT_BINS):
            line = trace.core[n + OUT]
            if n == t0 + gap:
                self.assertEqual(line[1], 0)
                continue
            plain = tuple(16 * v for v in stimulus.data[n])
            if n > t0 + gap:
                self.assertEqual(line[3], plain)
                outside += 1
            elif line[3] != plain:
                inside += 1
        self.assertGreater(inside, 10)
        self.assertEqual(outside, SHOT_BINS - gap - 1)

    def test_long_shot(self):
        def rows_for(k, source):
            rows = support.leakage_rows(source, 2, 3, 0.3)
            return rows + rows[:20] if k == 3 else rows
        stimulus, edges = support.leakage_case(4, 1, 0.3, seed=8, rows_for=rows_for)
        trace = simulate(stimulus)
        shot = trace.shots[3]
        self.assertTrue(shot.long)
        self.assertEqual(shot.end, "complete")
        t0 = edges[3]
        for n in range(t0 + SHOT_BINS, t0 + SHOT_BINS + 20):
            self.assertEqual(trace.core[n + OUT][3], tuple(16 * v for v in stimulus.data[n]))


    def test_short_shot_then_strobes_too_close(self):
        # a complete shot, then one cut short at bin 320 with a strobe at its
        # bin 12; after the cut, samples run on and strobe 12 edges after
        # their first one and twice more, all within 1,100 edges of bin 0
        cut_bin = 320
        rng = random.Random(21)
        source = support.sparse_code(rng)
        rows = support.leakage_rows(source, 2, 3, 0.3)
        builder = support.new_builder(400 + 6 * SHOT_SPACING)
        line, header = support.configure(builder, support.FIRST_LINE, lags={5: [0]}, cancel=[5],
                                         adapt={5: 2})
        first = support.first_shot_edge(builder, header)
        edges = [first, first + SHOT_SPACING]
        for t0 in edges:
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, rows)
        short = edges[1]
        builder.invalid(short + cut_bin, 10)
        resumed = short + cut_bin + 10
        strobes = [resumed + 12, short + 1000, short + SHOT_SPACING - 2]
        for edge in [short + 12] + strobes:
            builder.shot_strobe(edge, 1)
        for k in range(2, 5):
            edges.append(first + SHOT_SPACING * k)
            builder.shot_strobe(edges[-1] - 1, 1)
            builder.samples(edges[-1], rows)
        line = builder.clocks.ring_edge_after(builder.clocks.core_edge(edges[-1] + SHOT_BINS)) + 30
        reads = []
        for address in range(0x20, 0x25):
            reads.append(line)
            line = builder.read(line, TOP, address)
        core, ring, trace = expected(builder.build())

        shots = trace.shots
        self.assertEqual([shot.t0 for shot in shots], edges)
        self.assertEqual((shots[1].end, shots[1].cut_bin), ("cut", cut_bin))
        # accepted, cut short, long, inside a shot, refused for spacing
        self.assertEqual([ring[start + 7] for start in reads],
                         [(1, 1, 5), (1, 1, 1), (1, 1, 0), (1, 1, 1), (1, 1, len(strobes))])
        for n in range(resumed, short + SHOT_BINS):
            self.assertEqual(core[n + OUT][1:], (1, 0, tuple(16 * v for v in rows[n - short])))

        # the cut shot fetched zones 0 to 20, which alone take the complete
        # shot's statistics; its own statistics move nothing
        fetched = sorted({zone for _, _, zone, _, _ in shots[1].readbacks})
        self.assertEqual(fetched, list(range(21)))
        moved = shots[2].coef[5]
        self.assertTrue(all(moved[zone] != 0 for zone in range(21)))
        self.assertTrue(all(moved[zone] == 0 for zone in range(21, 64)))
        self.assertEqual(shots[3].coef, shots[2].coef)
        self.assertTrue(all(shots[4].coef[5][zone] != 0 for zone in range(64)))
        self.assertTrue(all(shots[4].coef[5][zone] != shots[3].coef[5][zone] for zone in range(21)))


if __name__ == "__main__":
    unittest.main()
