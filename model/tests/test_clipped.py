import unittest

import support
from xtc_arith import (LATENCY, NUM_ZONES, SHOT_BINS, SHOT_SPACING, replica8,
                       residual8, unpack_readback, update_coefficient)
from xtc_model import Simulator

# channel 2 is the victim, with pair 4 on channel 1 and pair 5 on channel 3
VICTIM = 2
PAIRS = (4, 5)
ZONE = 6
# the correlators' clamp
FULL_SCALE = (-2048, 2047)


class Release20(Simulator):
    clipped_codes = ()


class Release21(Simulator):
    clipped_neighbours = False


def zone_rows(bins, zone=ZONE):
    # bins: {offset: (own, low, high)}, the victim and its two neighbours
    rows = [[0] * 8 for _ in range(SHOT_BINS)]
    for offset, (own, low, high) in bins.items():
        rows[16 * zone + offset][VICTIM - 1:VICTIM + 2] = [low, own, high]
    return rows


def run(rows, shots=3, simulator=Simulator, energy_min=None, pairs=PAIRS, cut_bin=None,
        before=None):
    builder = support.new_builder(400 + SHOT_SPACING * shots + 32)
    line, header = support.configure(builder, support.FIRST_LINE, lags={q: [0] for q in pairs},
                                     cancel=pairs, adapt={q: 2 for q in pairs},
                                     energy_min=energy_min)
    first = support.first_shot_edge(builder, header)
    for k in range(shots):
        t0 = first + SHOT_SPACING * k
        builder.shot_strobe(t0 - 1, 1)
        builder.samples(t0, rows[:cut_bin] if k == 0 and cut_bin else rows)
        if before and k == 1:
            # samples on the edges ahead of bin 0, outside any shot
            builder.samples(t0 - len(before), before)
    return simulator(builder.build()).run()


def statistics(trace, zone=ZONE, shot=1):
    # {pair: (P, E)} of the zone as shot `shot` reads it back
    found = {}
    for partition, pair, where, word, _ in trace.shots[shot].readbacks:
        if where == zone:
            fields = unpack_readback(word)
            found[4 * partition + pair] = (fields["power"], fields["energy"])
    return found


def by_hand(bins, clipped=FULL_SCALE, neighbours=True):
    # P and E of pairs 4 and 5 in a shot with c = 0, where r = 16x; both
    # pairs read their neighbour at lag 0
    power, energy = [0, 0], [0, 0]
    for own, low, high in bins.values():
        if own in clipped or (neighbours and (low in clipped or high in clipped)):
            continue
        r8 = residual8(16 * own)
        for side, replica in enumerate((low, high)):
            y8 = replica8(replica)
            power[side] += r8 * y8
            energy[side] += y8 * y8
    return {4: (power[0], energy[0]), 5: (power[1], energy[1])}


def coefficients(trace, shot=2, zone=ZONE, pairs=PAIRS):
    return [trace.shots[shot].coef[q][zone] for q in pairs]


class ClippedBins(unittest.TestCase):
    MIXED = {2: (600, 320, -300), 5: (2047, 640, 500), 9: (-2048, -640, 700), 12: (-900, 200, 260)}

    def test_full_scale_bins_leave_both_pairs(self):
        trace = run(zone_rows(self.MIXED))
        found = statistics(trace)
        self.assertEqual({q: found[q] for q in PAIRS}, by_hand(self.MIXED))
        self.assertNotEqual(by_hand(self.MIXED), by_hand(self.MIXED, clipped=()))
        old = statistics(run(zone_rows(self.MIXED), simulator=Release20))
        self.assertEqual({q: old[q] for q in PAIRS}, by_hand(self.MIXED, clipped=()))

    def test_each_full_scale_code_alone(self):
        for code in FULL_SCALE:
            bins = {3: (700, 400, 350), 8: (code, 900, -800), 11: (-500, 300, 420)}
            trace = run(zone_rows(bins))
            found = statistics(trace)
            self.assertEqual({q: found[q] for q in PAIRS}, by_hand(bins), code)
            old = run(zone_rows(bins), simulator=Release20)
            self.assertNotEqual(coefficients(trace), coefficients(old), code)

    def test_codes_inside_full_scale_count(self):
        for code in (2046, -2047):
            bins = {3: (700, 400, 350), 8: (code, 900, -800), 11: (-500, 300, 420)}
            trace = run(zone_rows(bins))
            found = statistics(trace)
            self.assertEqual({q: found[q] for q in PAIRS}, by_hand(bins, clipped=()), code)
            old = run(zone_rows(bins), simulator=Release20)
            self.assertEqual(trace.shots[2].coef, old.shots[2].coef)

    def test_first_and_last_bins_of_a_zone(self):
        for offset in (0, 15):
            bins = {offset: (2047, 700, 650), 7: (800, 500, -450)}
            bins[1 if offset == 0 else 14] = (-600, 380, 410)
            found = statistics(run(zone_rows(bins)))
            self.assertEqual({q: found[q] for q in PAIRS}, by_hand(bins), offset)
            self.assertNotEqual(by_hand(bins), by_hand(bins, clipped=()))

    def test_fully_clipped_zone_gets_no_update(self):
        bins = {offset: (2047 if offset % 3 else -2048, 600 + 10 * offset, 500)
                for offset in range(16)}
        trace = run(zone_rows(bins))
        found = statistics(trace)
        self.assertEqual([found[q] for q in PAIRS], [(0, 0), (0, 0)])
        self.assertEqual(coefficients(trace), [0, 0])
        old = run(zone_rows(bins), simulator=Release20)
        self.assertTrue(all(c != 0 for c in coefficients(old)))

    def test_energy_floor_takes_the_reduced_energy(self):
        # three bins of y8 = 4 give E = 48 on pair 5, below 16 times the
        # default floor; the clipped bin of y8 = 4 would bring it to 64
        bins = {4: (900, 0, 128), 6: (700, 0, 128), 10: (-300, 0, 128), 13: (2047, 0, 128)}
        trace = run(zone_rows(bins))
        power, energy = statistics(trace)[5]
        self.assertEqual((power, energy), by_hand(bins)[5])
        self.assertEqual(energy, 48)
        self.assertEqual(coefficients(trace), [0, 0])
        old = run(zone_rows(bins), simulator=Release20)
        self.assertEqual(statistics(old)[5][1], 64)
        self.assertNotEqual(coefficients(old)[1], 0)
        self.assertEqual(coefficients(old)[1], update_coefficient(0, *by_hand(bins, clipped=())[5],
                                                                  2, 4, 1, 1, 1, 1))
        # with no floor, the reduced statistics alone move it
        bare = run(zone_rows(bins), energy_min=0)
        self.assertEqual(coefficients(bare)[1],
                         update_coefficient(0, power, energy, 2, 0, 1, 1, 1, 1))
        self.assertNotEqual(coefficients(bare)[1], 0)

    def test_clipped_neighbour_leaves_the_bin(self):
        for low, high in ((2047, 300), (800, -2048), (2047, -2048)):
            bins = {5: (800, low, high), 9: (-700, 300, 500)}
            trace = run(zone_rows(bins))
            found = statistics(trace)
            self.assertEqual({q: found[q] for q in PAIRS}, by_hand(bins), (low, high))
            self.assertIn((VICTIM, 16 * ZONE + 5), trace.shots[0].clipped)
            old = statistics(run(zone_rows(bins), simulator=Release21))
            self.assertEqual({q: old[q] for q in PAIRS}, by_hand(bins, neighbours=False))
            self.assertNotEqual(by_hand(bins), by_hand(bins, neighbours=False))
        self.assertEqual(replica8(2047), 64)

    def test_other_channel_of_the_partition(self):
        # pair 6 of channel 3 reads channel 2's full-scale sample, so channel
        # 3 loses the bin on both pairs; release 2.1 counts it
        rows = zone_rows({5: (2047, 600, 900)})
        rows[16 * ZONE + 5][4] = -700
        r8 = residual8(16 * 900)
        counted = {6: (r8 * replica8(2047), replica8(2047) ** 2),
                   7: (r8 * replica8(-700), replica8(-700) ** 2)}
        found = statistics(run(rows, pairs=(4, 5, 6, 7)))
        self.assertEqual([found[q] for q in (4, 5, 6, 7)], [(0, 0)] * 4)
        old = statistics(run(rows, pairs=(4, 5, 6, 7), simulator=Release21))
        self.assertEqual([old[q] for q in (6, 7)], [counted[6], counted[7]])
        self.assertEqual([old[q] for q in PAIRS], [(0, 0), (0, 0)])

    def test_cleaned_samples_do_not_change(self):
        # the rule acts on the statistics alone, so outputs part from
        # release 2.0's only in the shot that uses the first update
        trace = run(zone_rows(self.MIXED))
        old = run(zone_rows(self.MIXED), simulator=Release20)
        t2 = trace.shots[2].t0
        self.assertEqual(trace.core[:t2 + LATENCY - 1], old.core[:t2 + LATENCY - 1])
        self.assertNotEqual(trace.core[t2 + LATENCY - 1:], old.core[t2 + LATENCY - 1:])
        self.assertEqual(trace.ring, old.ring)
        self.assertEqual([len(s.readbacks) for s in trace.shots],
                         [len(s.readbacks) for s in old.shots])

    def test_cut_shot_and_samples_outside_any_shot(self):
        # shot 0 is cut after the zone, and full-scale samples ahead of
        # shot 1's bin 0 belong to no shot
        before = [[0, 0, 2047, 0, 0, 0, 0, 0], [0, 600, -2048, 500, 0, 0, 0, 0]]
        rows = zone_rows(self.MIXED)
        rows[0][VICTIM - 1:VICTIM + 2] = [400, 800, -350]
        trace = run(rows, shots=4, cut_bin=16 * ZONE + 40, before=before)
        self.assertEqual(trace.shots[0].end, "cut")
        self.assertEqual({q: (trace.shots[0].power[q][ZONE], trace.shots[0].energy[q][ZONE])
                          for q in PAIRS}, by_hand(self.MIXED))
        plain = run(rows, shots=4, cut_bin=16 * ZONE + 40)
        for shot, other in zip(trace.shots, plain.shots):
            self.assertEqual((shot.power, shot.energy, shot.coef),
                             (other.power, other.energy, other.coef))
        old = run(rows, shots=4, cut_bin=16 * ZONE + 40, before=before, simulator=Release20)
        self.assertEqual(trace.shots[2].coef, old.shots[2].coef)
        self.assertNotEqual(trace.shots[3].coef, old.shots[3].coef)

    def test_release_20_counts_every_bin(self):
        self.assertEqual(Release20.clipped_codes, ())
        self.assertEqual(set(Simulator.clipped_codes), set(FULL_SCALE))
        trace = run(zone_rows(self.MIXED), simulator=Release20)
        zones = [z for z in range(NUM_ZONES) if any(trace.shots[2].coef[q][z] for q in PAIRS)]
        self.assertEqual(zones, [ZONE])


if __name__ == "__main__":
    unittest.main()
