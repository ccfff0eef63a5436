import random
import unittest

import support
from xtc_arith import (DEFAULT_ENERGY_MIN, LATENCY, NUM_ZONES, SHOT_BINS, SHOT_SPACING, cleaned_sample,
                       replica8, residual8, unpack_readback, update_coefficient)
from xtc_model import Simulator, simulate
from xtc_stimulus import TOP

PAIR = 5


def mean_error(shot, target, q=PAIR):
    return sum(abs(shot.coef[q][z] - target) for z in range(NUM_ZONES)) / NUM_ZONES


def trajectory(trace, q=PAIR, zone=0):
    return [shot.coef[q][zone] if shot.coef else None for shot in trace.shots]


class Convergence(unittest.TestCase):
    def test_step_two_reaches_leakage(self):
        stimulus, _ = support.leakage_case(16, 2, 0.2, seed=3)
        trace = simulate(stimulus)
        target = 0.2 * 2048
        errors = [mean_error(shot, target) for shot in trace.shots]
        self.assertEqual(len(errors), 16)
        self.assertLess(errors[-1], 0.06 * target)
        self.assertLess(max(errors[-4:]), 0.1 * target)

    def test_converges_at_nonzero_lags(self):
        for lag in (3, -5):
            stimulus, _ = support.leakage_case(14, 2, 0.2, seed=3, lag=lag)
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

    def test_step_two_is_stable_against_two_shot_delay(self):
        stimulus, _ = support.leakage_case(22, 2, 0.6, seed=5)
        trace = simulate(stimulus)
        target = 0.6 * 2048
        errors = [mean_error(shot, target) for shot in trace.shots]
        self.assertLess(errors[-1], 0.04 * target)
        for zone in range(NUM_ZONES):
            path = trajectory(trace, zone=zone)
            self.assertEqual(path[:2], [0, 0])
            self.assertLess(max(abs(c - target) for c in path[2:]), target)
            # the step applied in shot k+2 answers the error of shot k, with
            # mu between 0.75 and 1.5 times 2^-2
            for k in range(len(path) - 2):
                error = target - path[k]
                if abs(error) > 0.3 * target:
                    ratio = (path[k + 2] - path[k + 1]) / error
                    self.assertTrue(0.15 < ratio < 0.45, (zone, k, ratio))

    def test_coefficient_saturates(self):
        for leak, limit in ((1.3, 2047), (-1.3, -2048)):
            stimulus, _ = support.leakage_case(8, 2, leak, seed=11)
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
        line, header = support.configure(builder, support.FIRST_LINE, lags={PAIR: [0]},
                                         cancel=[PAIR], adapt={PAIR: 2})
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
        self.assertEqual((shots_seen[2].step[PAIR], shots_seen[3].step[PAIR]), (2, 8))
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
        line, header = support.configure(builder, support.FIRST_LINE, lags={PAIR: [0]},
                                         cancel=[PAIR], adapt={PAIR: 2})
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
            flags = (cut.energy_min, 1, fields["cancel_on"], 1, fields["complete"])
            self.assertEqual(new, update_coefficient(fields["coefficient"], *arguments, 8, *flags))
            damped += new != update_coefficient(fields["coefficient"], *arguments, 2, *flags)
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


class JointPairs(unittest.TestCase):
    # channel 3 sits between channels 2 and 4, which carry the same echo, so
    # pairs 6 and 7 see identical replicas and adapt as one loop on c6 + c7.
    LEAK = 0.3
    SHOTS = 12

    def rows(self, seed=1):
        rng = random.Random(seed)
        rows = [[0] * 8 for _ in range(SHOT_BINS)]
        for zone in range(NUM_ZONES):
            for offset in rng.sample(range(16), 4):
                echo = rng.choice((-1, 1)) * rng.randint(900, 1500)
                row = rows[16 * zone + offset]
                row[2] = row[4] = echo
                row[3] = round(2 * self.LEAK * echo)
        return rows

    def zone_path(self, rows, zone, step):
        # the update rule applied by hand with the two-shot delay: shot k+1
        # fetches c(k+1) and writes c(k+1) + d(shot k)
        path = [(0, 0), (0, 0)]
        for k in range(1, self.SHOTS - 1):
            used = path[k - 1]
            power, energy = [0, 0], [0, 0]
            for row in rows[16 * zone:16 * zone + 16]:
                r8 = residual8(cleaned_sample(row[3], used[0], row[2], used[1], row[4]))
                for side, replica in enumerate((row[2], row[4])):
                    y8 = replica8(replica)
                    power[side] += r8 * y8
                    energy[side] += y8 * y8
            path.append(tuple(update_coefficient(path[k][side], power[side], energy[side], step,
                                                 DEFAULT_ENERGY_MIN, 1, 1, 1, 1)
                              for side in (0, 1)))
        return path

    def test_identical_neighbours_diverge_at_step_one_and_converge_at_two(self):
        rows = self.rows()
        builder = support.new_builder(400 + SHOT_SPACING * self.SHOTS + 32)
        line, header = support.configure(builder, support.FIRST_LINE, lags={6: [0], 7: [0]},
                                         cancel=[6, 7], adapt={6: 1, 7: 1})
        first = support.first_shot_edge(builder, header)
        for k in range(self.SHOTS):
            builder.shot_strobe(first + SHOT_SPACING * k - 1, 1)
            builder.samples(first + SHOT_SPACING * k, rows)
        trace = simulate(builder.build())
        self.assertEqual(len(trace.shots), self.SHOTS)
        self.assertEqual(trace.shots[-1].step[6:8], [2, 2])

        target = round(2 * self.LEAK * 2048)
        errors = {1: [0] * self.SHOTS, 2: [0] * self.SHOTS}
        railed = 0
        for zone in range(NUM_ZONES):
            seen = [(shot.coef[6][zone], shot.coef[7][zone]) for shot in trace.shots]
            self.assertEqual(seen, self.zone_path(rows, zone, 2), zone)
            for step in (1, 2):
                path = self.zone_path(rows, zone, step)
                for k, (low, high) in enumerate(path):
                    errors[step][k] += abs(low + high - target) / NUM_ZONES
            railed += any(c in (-2048, 2047) for pair in self.zone_path(rows, zone, 1)
                          for c in pair)

        # written 1, stored 2: the summed error falls below a tenth
        self.assertLess(max(errors[2][-3:]), 0.1 * target)
        # at step 1 it grows past its start, into the rails in many zones
        self.assertGreater(max(errors[1][-4:]), 1.4 * target)
        self.assertGreater(railed, NUM_ZONES // 4)


class Blocking(unittest.TestCase):
    def test_edge_channel_outer_pairs_never_move(self):
        rng = random.Random(7)
        cycles = 400 + SHOT_SPACING * 6
        builder = support.new_builder(cycles)
        every = range(16)
        line, header = support.configure(builder, support.FIRST_LINE,
                                         lags={q: [0, 1] for q in every}, cancel=every,
                                         adapt={q: 1 for q in every})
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

    def floor_case(self, energy_min, zone=5):
        # in one zone, three victims with a strong own target: pair 5 against
        # a replica of one step (E = 1), pair 9 at E = 64 and pair 13 at E = 63
        builder = support.new_builder(400 + 3 * SHOT_SPACING + 32)
        every = (5, 9, 13)
        line, header = support.configure(builder, support.FIRST_LINE, lags={q: [0] for q in every},
                                         cancel=every, adapt={q: 2 for q in every},
                                         energy_min=energy_min)
        rows = [[0] * 8 for _ in range(SHOT_BINS)]
        base = 16 * zone
        rows[base + 3][2:4] = [2000, 40]
        rows[base + 7][4:6] = [1500, 256]
        rows[base + 9][6] = 1800
        for offset, replica in enumerate((224, 96, 64, 32)):
            rows[base + 9 + offset][7] = replica
        first = support.first_shot_edge(builder, header)
        for k in range(3):
            builder.shot_strobe(first + SHOT_SPACING * k - 1, 1)
            builder.samples(first + SHOT_SPACING * k, rows)
        return simulate(builder.build())

    def test_energy_floor_blocks_a_one_step_replica(self):
        zone = 5
        floor = self.floor_case(None)
        bare = self.floor_case(0)
        self.assertEqual((floor.shots[-1].energy_min, bare.shots[-1].energy_min), (4, 0))
        stats = {}
        for partition, pair, where, word, new in floor.shots[1].readbacks:
            if where == zone:
                fields = unpack_readback(word)
                stats[4 * partition + pair] = (fields["power"], fields["energy"])
        self.assertEqual(stats[5], (63, 1))
        self.assertEqual([stats[q][1] for q in (9, 13)], [64, 63])

        # with the default floor only E = 64 moves its coefficient
        last = floor.shots[-1]
        self.assertEqual([last.coef[q][zone] for q in (5, 13)], [0, 0])
        self.assertNotEqual(last.coef[9][zone], 0)
        # a floor of zero lets the single step drive pair 5 to full scale
        last = bare.shots[-1]
        self.assertEqual(last.coef[5][zone], 2047)
        self.assertNotEqual(last.coef[13][zone], 0)
        # as the truncating scalings did: r8 = 32000 >>> 9, y8 = 40 >>> 5
        self.assertEqual((32000 >> 9, 40 >> 5), (62, 1))
        self.assertEqual(update_coefficient(0, 62, 1, 2, 0, 1, 1, 1, 1), 2047)
        for shot in floor.shots + bare.shots:
            self.assertTrue(all(c == 0 for q in range(16) for z, c in enumerate(shot.coef[q])
                                if z != zone), "only the loaded zone moves")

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

    def test_step_codes_zero_and_one_adapt_as_two(self):
        traces = [simulate(support.leakage_case(6, code, 0.2, seed=4)[0]) for code in (2, 1, 0)]
        paths = [[s.coef for s in trace.shots] for trace in traces]
        self.assertEqual(paths[1], paths[0])
        self.assertEqual(paths[2], paths[0])
        self.assertTrue(any(c != 0 for c in traces[2].shots[-1].coef[PAIR]))
        self.assertEqual([trace.shots[-1].step[PAIR] for trace in traces], [2, 2, 2])

    def test_step_codes_zero_and_one_read_back_two(self):
        builder = support.new_builder(600)
        line = support.FIRST_LINE
        reads = []
        for value in (0x80, 0x01, 0x81, 0x03):
            line = builder.write(line, TOP, PAIR, value)
            reads.append(line)
            line = builder.read(line, TOP, PAIR)
        trace = simulate(builder.build())
        self.assertEqual([trace.ring[start + 7][1:] for start in reads],
                         [(1, 0x82), (1, 0x02), (1, 0x82), (1, 0x03)])


class ShotKinds(unittest.TestCase):
    def zero_coef_case(self, first):
        rng = random.Random(9)
        cycles = first + SHOT_SPACING * 4 + 32
        builder = support.new_builder(cycles)
        line, header = support.configure(builder, support.FIRST_LINE, lags={PAIR: [0]},
                                         cancel=[PAIR], adapt={PAIR: 1})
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
            line = zero.core[n + LATENCY - 1]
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

    def long_case(self, tail, others=None):
        # shot 2 is followed by `tail` (rows or None) on the edges after its
        # bin 1,023
        def rows_for(k, source):
            rows = support.leakage_rows(source, 2, 3, 0.2)
            if k == 2:
                return rows + tail
            return others(k, rows) if others else rows
        stimulus, _ = support.leakage_case(6, 1, 0.2, seed=6, rows_for=rows_for)
        return simulate(stimulus)

    def test_long_shot_does_not_update(self):
        trace = self.long_case([[0] * 8] * 20)
        shots = trace.shots
        self.assertTrue(shots[2].long and shots[2].complete)
        self.assertEqual(len(shots[3].readbacks), 16 * NUM_ZONES)
        for _, _, _, word, new in shots[3].readbacks:
            fields = unpack_readback(word)
            self.assertEqual(fields["complete"], 1)
            self.assertEqual(new, fields["coefficient"])
        self.assertNotEqual(shots[2].coef, shots[3].coef)
        self.assertEqual(shots[3].coef, shots[4].coef)
        # the full shot after it adapts again
        self.assertTrue(all(shots[5].coef[PAIR][zone] != shots[4].coef[PAIR][zone]
                            for zone in range(NUM_ZONES)))
        # the long shot is still counted, once
        started, accepted = trace.counters[-1][1]
        self.assertEqual((started[2], accepted[2]), (1, 1))

    def test_release_13_rule_adapts_from_a_long_shot(self):
        class Release13(Simulator):
            long_shots_adapt = True

        def rows_for(k, source):
            rows = support.leakage_rows(source, 2, 3, 0.2)
            return rows + rows[:20] if k == 2 else rows
        stimulus, _ = support.leakage_case(5, 1, 0.2, seed=6, rows_for=rows_for)
        shots = Release13(stimulus).run().shots
        self.assertTrue(shots[2].long)
        self.assertTrue(all(shots[4].coef[PAIR][zone] != shots[3].coef[PAIR][zone]
                            for zone in range(NUM_ZONES)))
        self.assertEqual(simulate(stimulus).shots[4].coef, shots[3].coef)

    def test_one_extra_sample_makes_a_long_shot(self):
        just_long = self.long_case([[0] * 8])
        falling = self.long_case([None, [0] * 8, [0] * 8])
        self.assertTrue(just_long.shots[2].long)
        self.assertFalse(falling.shots[2].long)
        self.assertEqual(falling.shots[2].end, "complete")
        self.assertEqual(just_long.shots[3].coef, just_long.shots[4].coef)
        self.assertTrue(all(falling.shots[4].coef[PAIR][zone] != falling.shots[3].coef[PAIR][zone]
                            for zone in range(NUM_ZONES)))

    def test_long_shot_then_cut_shot(self):
        cut_bin = 100
        trace = self.long_case([[0] * 8] * 4,
                               others=lambda k, rows: rows[:cut_bin] if k == 3 else rows)
        shots = trace.shots
        self.assertTrue(shots[2].long)
        self.assertEqual((shots[3].end, shots[3].cut_bin), ("cut", cut_bin))
        self.assertEqual(len(shots[3].readbacks), 16 * ((cut_bin - 1) // 16 + 2))
        self.assertTrue(all(new == unpack_readback(word)["coefficient"]
                            for _, _, _, word, new in shots[3].readbacks))
        self.assertEqual(shots[3].coef, shots[5].coef)
        self.assertNotEqual(shots[5].coef[PAIR], [0] * NUM_ZONES)

    def test_long_shot_then_apply_shot(self):
        # step 3 for pair 5 is committed for the shot after the long one
        rng = random.Random(6)
        first = 400
        builder = support.new_builder(first + SHOT_SPACING * 5 + 32)
        line, header = support.configure(builder, support.FIRST_LINE, lags={PAIR: [0]},
                                         cancel=[PAIR], adapt={PAIR: 2})
        rows = support.leakage_rows(support.sparse_code(rng), 2, 3, 0.2)
        for k in range(5):
            t0 = first + SHOT_SPACING * k
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, rows + rows[:30] if k == 2 else rows)
        clocks = builder.clocks
        late = clocks.ring_edge_after(clocks.core_edge(first + 2 * SHOT_SPACING + 100))
        builder.commit(builder.write(late, TOP, PAIR, 0x83))
        shots = simulate(builder.build()).shots
        self.assertTrue(shots[2].long and shots[3].apply)
        self.assertEqual((shots[2].step[PAIR], shots[3].step[PAIR]), (2, 3))
        self.assertEqual(shots[3].coef, shots[4].coef)
        self.assertNotEqual(shots[2].coef, shots[3].coef)

    def test_core_reset_after_long_shot(self):
        # the shots after the reset adapt as after any reset, from the second on
        rng = random.Random(6)
        first = 400
        reset_at = first + SHOT_BINS + 40
        later = reset_at + 400
        builder = support.new_builder(later + SHOT_SPACING * 4 + 32)
        line, header = support.configure(builder, support.FIRST_LINE, lags={PAIR: [0]},
                                         cancel=[PAIR], adapt={PAIR: 1})
        rows = support.leakage_rows(support.sparse_code(rng), 2, 3, 0.2)
        builder.shot_strobe(first - 1, 1)
        builder.samples(first, rows + rows[:10])
        builder.core_reset(reset_at, 4)
        edges = [later + SHOT_SPACING * k for k in range(4)]
        for t0 in edges:
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, rows)
        line = builder.clocks.ring_edge_after(builder.clocks.core_edge(reset_at + 100))
        builder.commit(line)
        trace = simulate(builder.build())
        shots = trace.shots
        self.assertTrue(shots[0].long and shots[1].apply)
        self.assertEqual(shots[1].coef, shots[2].coef)
        self.assertTrue(all(c == 0 for c in shots[2].coef[PAIR]))
        self.assertTrue(all(c != 0 for c in shots[3].coef[PAIR]))
        started, accepted = trace.counters[-1][1]
        self.assertEqual(started[2], 0)

    def test_readback_order(self):
        stimulus, _ = support.leakage_case(3, 1, 0.2)
        trace = simulate(stimulus)
        order = [(partition, zone, pair) for partition, pair, zone, _, _ in trace.shots[1].readbacks]
        self.assertEqual(order, sorted(order))
        self.assertEqual(len(order), 4 * 4 * NUM_ZONES)


if __name__ == "__main__":
    unittest.main()
