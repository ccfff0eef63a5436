import random
import unittest

import support
from xtc_arith import NUM_ZONES, SHOT_BINS, SHOT_SPACING, unpack_readback, update_coefficient
from xtc_model import simulate
from xtc_stimulus import TOP

PAIR = 5


def mean_error(shot, target, q=PAIR):
    return sum(abs(shot.coef[q][z] - target) for z in range(NUM_ZONES)) / NUM_ZONES


def trajectory(trace, q=PAIR, zone=0):
    return [shot.coef[q][zone] if shot.coef else None for shot in trace.shots]


class Convergence(unittest.TestCase):
    def test_step_one_reaches_leakage(self):
        stimulus, _ = support.leakage_case(16, 1, 0.2, seed=3)
        trace = simulate(stimulus)
        target = 0.2 * 2048
        errors = [mean_error(shot, target) for shot in trace.shots]
        self.assertEqual(len(errors), 16)
        self.assertLess(errors[-1], 0.06 * target)
        self.assertLess(max(errors[-4:]), 0.1 * target)

    def test_converges_at_nonzero_lags(self):
        for lag in (3, -5):
            stimulus, _ = support.leakage_case(14, 1, 0.2, seed=3, lag=lag)
            trace = simulate(stimulus)
            self.assertLess(mean_error(trace.shots[-1], 0.2 * 2048), 0.15 * 0.2 * 2048, lag)

    def test_small_step_creeps_without_overshoot(self):
        stimulus, _ = support.leakage_case(16, 4, 0.2, seed=3)
        trace = simulate(stimulus)
        target = 0.2 * 2048
        errors = [mean_error(shot, target) for shot in trace.shots]
        for earlier, later in zip(errors[2:], errors[3:]):
            self.assertLess(later, earlier)
        self.assertTrue(0.25 * target < errors[-1] < 0.5 * target, errors[-1])
        for zone in range(NUM_ZONES):
            self.assertLessEqual(max(trajectory(trace, zone=zone)), target + 40)

    def test_step_one_is_stable_against_two_shot_delay(self):
        stimulus, _ = support.leakage_case(22, 1, 0.6, seed=5)
        trace = simulate(stimulus)
        target = 0.6 * 2048
        errors = [mean_error(shot, target) for shot in trace.shots]
        self.assertLess(errors[-1], 0.04 * target)
        for zone in range(NUM_ZONES):
            path = trajectory(trace, zone=zone)
            self.assertEqual(path[:2], [0, 0])
            self.assertLess(max(abs(c - target) for c in path[2:]), target)
            # the step applied in shot k+2 answers the error of shot k
            for k in range(len(path) - 2):
                error = target - path[k]
                if abs(error) > 0.3 * target:
                    ratio = (path[k + 2] - path[k + 1]) / error
                    self.assertTrue(0.3 < ratio < 0.8, (zone, k, ratio))

    def test_coefficient_saturates(self):
        for leak, limit in ((1.3, 2047), (-1.3, -2048)):
            stimulus, _ = support.leakage_case(6, 1, leak, seed=11)
            trace = simulate(stimulus)
            last = trace.shots[-1].coef[PAIR]
            self.assertGreater(sum(1 for c in last if c == limit), 48, leak)
            self.assertTrue(all(-2048 <= c <= 2047 for s in trace.shots for c in s.coef[PAIR]))

    def test_engine_uses_step_of_the_fetching_shot(self):
        # step 8 committed for the fourth shot damps the write made during it
        rng = random.Random(12)
        shots = 5
        first = 400
        builder = support.new_builder(first + SHOT_SPACING * shots + 32)
        line, header = support.configure(builder, 4, lags={PAIR: [0]}, cancel=[PAIR],
                                         adapt={PAIR: 1})
        source = support.sparse_code(rng)
        for k in range(shots):
            t0 = first + SHOT_SPACING * k
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, support.leakage_rows(source, 2, 3, 0.3))
        late = builder.clocks.ring_edge_after(builder.clocks.core_edge(first + 2 * SHOT_SPACING + 100))
        line = builder.write(late, TOP, PAIR, 0x88)
        builder.commit(line)
        trace = simulate(builder.build())
        shots_seen = trace.shots
        self.assertTrue(shots_seen[3].apply)
        self.assertEqual((shots_seen[2].step[PAIR], shots_seen[3].step[PAIR]), (1, 8))
        early = max(abs(a - b) for a, b in zip(shots_seen[2].coef[PAIR], shots_seen[3].coef[PAIR]))
        damped = max(abs(a - b) for a, b in zip(shots_seen[3].coef[PAIR], shots_seen[4].coef[PAIR]))
        self.assertGreater(early, 100)
        self.assertLess(damped, 16)

    def test_shot_cut_before_its_copy_edge_takes_the_committed_step(self):
        # the apply shot ends at bin 1, an edge before the copy, and its
        # writes still use the step committed for it
        rng = random.Random(12)
        first = 400
        builder = support.new_builder(first + SHOT_SPACING * 3 + 32)
        line, header = support.configure(builder, 4, lags={PAIR: [0]}, cancel=[PAIR],
                                         adapt={PAIR: 1})
        source = support.sparse_code(rng)
        rows = support.leakage_rows(source, 2, 3, 0.3)
        for k in range(3):
            t0 = first + SHOT_SPACING * k
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, rows if k < 2 else rows[:1])
        late = builder.clocks.ring_edge_after(builder.clocks.core_edge(first + SHOT_SPACING + 100))
        builder.commit(builder.write(late, TOP, PAIR, 0x88))
        trace = simulate(builder.build())
        cut = trace.shots[2]
        self.assertEqual((cut.apply, cut.cut_bin, cut.step[PAIR]), (True, 1, 8))
        damped = 0
        for partition, pair, zone, word, new in cut.readbacks:
            if 4 * partition + pair != PAIR:
                continue
            fields = unpack_readback(word)
            arguments = (fields["power"], fields["energy"])
            flags = (1, fields["cancel_on"], 1, fields["complete"])
            self.assertEqual(new, update_coefficient(fields["coefficient"], *arguments, 8, *flags))
            damped += new != update_coefficient(fields["coefficient"], *arguments, 1, *flags)
        self.assertGreater(damped, 0)

    def test_statistics_act_two_shots_later(self):
        def rows_for(k, source):
            leak = 0.0 if k == 3 else 0.2
            return support.leakage_rows(source, 2, 3, leak)
        reference, _ = support.leakage_case(7, 2, 0.2, seed=2)
        changed, _ = support.leakage_case(7, 2, 0.2, seed=2, rows_for=rows_for)
        base = simulate(reference)
        trial = simulate(changed)
        for k in range(5):
            self.assertEqual(base.shots[k].coef, trial.shots[k].coef, k)
        self.assertNotEqual(base.shots[5].coef[PAIR], trial.shots[5].coef[PAIR])


class Blocking(unittest.TestCase):
    def test_edge_channel_outer_pairs_never_move(self):
        rng = random.Random(7)
        cycles = 400 + SHOT_SPACING * 6
        builder = support.new_builder(cycles)
        every = range(16)
        line, header = support.configure(builder, 4, lags={q: [0, 1] for q in every},
                                         cancel=every, adapt={q: 1 for q in every})
        first = support.first_shot_edge(builder, header)
        codes = [support.sparse_code(rng) for _ in range(8)]
        for k in range(5):
            t0 = first + SHOT_SPACING * k
            builder.shot_strobe(t0 - 1, 1)
            rows = []
            for n in range(SHOT_BINS):
                own = [codes[c][n] // 2 for c in range(8)]
                rows.append([own[c] + (own[c - 1] // 8 if c else 0)
                             + (own[c + 1] // 6 if c < 7 else 0) for c in range(8)])
            builder.samples(t0, rows)
        trace = simulate(builder.build())
        last = trace.shots[-1]
        self.assertTrue(all(c == 0 for c in last.coef[0]))
        self.assertTrue(all(c == 0 for c in last.coef[15]))
        for q in range(1, 15):
            self.assertTrue(any(c != 0 for c in last.coef[q]), q)
        for shot in trace.shots[1:]:
            for partition, pair, zone, word, new in shot.readbacks:
                q = 4 * partition + pair
                if q in (0, 15):
                    self.assertEqual(unpack_readback(word)["energy"], 0)

    def test_cancel_off_never_moves(self):
        stimulus, _ = support.leakage_case(8, 1, 0.2, cancel=False)
        trace = simulate(stimulus)
        for shot in trace.shots:
            self.assertTrue(all(c == 0 for c in shot.coef[PAIR]))
        moved = [r for shot in trace.shots[1:] for r in shot.readbacks
                 if unpack_readback(r[3])["power"] != 0]
        self.assertTrue(moved, "the statistics themselves are not zero")

    def test_shot_without_adapt_flag_never_moves(self):
        stimulus, _ = support.leakage_case(6, 1, 0.2, shot_adapt=0)
        trace = simulate(stimulus)
        self.assertTrue(all(c == 0 for shot in trace.shots for c in shot.coef[PAIR]))

    def test_step_code_zero_adapts_as_one(self):
        one, _ = support.leakage_case(6, 1, 0.2, seed=4)
        zero, _ = support.leakage_case(6, 0, 0.2, seed=4)
        first = simulate(one)
        second = simulate(zero)
        self.assertEqual([s.coef for s in first.shots], [s.coef for s in second.shots])
        self.assertTrue(any(c != 0 for c in second.shots[-1].coef[PAIR]))
        self.assertEqual(second.shots[-1].step[PAIR], 1)

    def test_step_code_zero_reads_back_one(self):
        builder = support.new_builder(600)
        line = builder.write(4, TOP, PAIR, 0x80)
        line = builder.read(line, TOP, PAIR)
        trace = simulate(builder.build())
        self.assertEqual(trace.ring[line - 1 + 5][1:], (1, 0x81))


class ShotKinds(unittest.TestCase):
    def zero_coef_case(self, first):
        rng = random.Random(9)
        cycles = first + SHOT_SPACING * 4 + 32
        builder = support.new_builder(cycles)
        line, header = support.configure(builder, 4, lags={PAIR: [0]}, cancel=[PAIR],
                                         adapt={PAIR: 1})
        self.assertLess(builder.clocks.apply_edge(header) + 16, first)
        source = support.sparse_code(rng)
        for k in range(4):
            t0 = first + SHOT_SPACING * k
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, support.leakage_rows(source, 2, 3, 0.2))
        return simulate(builder.build())

    def test_zero_coefficient_shot_after_reset(self):
        release = support.RESET_LINES + 1
        zero = self.zero_coef_case(release + 256)
        plain = self.zero_coef_case(release + 257)
        self.assertTrue(zero.shots[0].zero_coef)
        self.assertTrue(zero.shots[0].apply)
        self.assertFalse(plain.shots[0].zero_coef)
        self.assertEqual(zero.shots[0].readbacks, [])
        self.assertEqual(len(plain.shots[0].readbacks), 16 * NUM_ZONES)
        self.assertEqual(trajectory(zero), [None, 0, 0, trajectory(zero)[3]])
        self.assertNotEqual(trajectory(zero)[3], 0)
        self.assertNotEqual(trajectory(plain)[2], 0)
        # cleaned with c = 0 throughout, as 16 x
        t0 = zero.shots[0].t0
        for n in range(t0, t0 + SHOT_BINS):
            line = zero.core[n + 16]
            self.assertEqual(line[1], 1)
            self.assertEqual(line[2], int(n == t0))

    def test_cut_short_shot_does_not_update(self):
        cut_bin = 100

        def rows_for(k, source):
            rows = support.leakage_rows(source, 2, 3, 0.2)
            return rows[:cut_bin] if k == 2 else rows
        stimulus, _ = support.leakage_case(7, 1, 0.2, seed=6, rows_for=rows_for)
        trace = simulate(stimulus)
        shots = trace.shots
        self.assertEqual(shots[2].end, "cut")
        self.assertEqual(shots[2].cut_bin, cut_bin)
        zones = (cut_bin - 1) // 16 + 2
        fetched = sorted({zone for _, _, zone, _, _ in shots[2].readbacks})
        self.assertEqual(fetched, list(range(zones)))
        for zone in range(NUM_ZONES):
            before, after = shots[2].coef[PAIR][zone], shots[3].coef[PAIR][zone]
            if zone < zones:
                self.assertNotEqual(before, after, zone)
            else:
                self.assertEqual(before, after, zone)
        self.assertEqual(shots[3].coef, shots[4].coef)
        for _, _, _, word, _ in shots[3].readbacks:
            self.assertEqual(unpack_readback(word)["complete"], 0)
        self.assertNotEqual(shots[4].coef, shots[5].coef)

    def test_readback_order(self):
        stimulus, _ = support.leakage_case(3, 1, 0.2)
        trace = simulate(stimulus)
        order = [(partition, zone, pair) for partition, pair, zone, _, _ in trace.shots[1].readbacks]
        self.assertEqual(order, sorted(order))
        self.assertEqual(len(order), 4 * 4 * NUM_ZONES)


if __name__ == "__main__":
    unittest.main()
