import random
import unittest

import support
from xtc_arith import (LATENCY, NUM_CHANNELS, NUM_PAIRS, NUM_ZONES, SHOT_BINS, SHOT_SPACING,
                       replica8, residual8, unpack_readback, update_coefficient)
from xtc_model import Simulator


class Release21(Simulator):
    clipped_neighbours = False


def write_slots(builder, line, slots):
    # slots {q: {slot: (enable, lag)}}; a disabled slot still holds its lag
    for q, table in sorted(slots.items()):
        for slot, (enable, lag) in sorted(table.items()):
            line = builder.write(line, q // 4, 8 * (q % 4) + slot,
                                 (0x80 if enable else 0) | (lag & 0x1F))
    return line


def enabled(slots):
    return {q: [lag for _, (enable, lag) in sorted(table.items()) if enable]
            for q, table in slots.items()}


def background(rng, zones, channels=range(NUM_CHANNELS)):
    # counted samples on every bin of the given zones, well inside full scale
    rows = [[0] * NUM_CHANNELS for _ in range(SHOT_BINS)]
    for zone in zones:
        for n in range(16 * zone, 16 * zone + 16):
            for channel in channels:
                rows[n][channel] = rng.choice((-1, 1)) * rng.randint(200, 900)
    return rows


def start(slots, shots, cancel=None, adapt=None):
    pairs = sorted(slots)
    cancel = pairs if cancel is None else cancel
    builder = support.new_builder(1200 + SHOT_SPACING * shots)
    line = write_slots(builder, support.FIRST_LINE, slots)
    line, header = builder.configure(line, cancel=cancel,
                                     adapt=adapt or {q: 2 for q in pairs})
    edges = [support.first_shot_edge(builder, header) + SHOT_SPACING * k for k in range(shots)]
    return builder, edges


def shoot(builder, t0, rows):
    builder.shot_strobe(t0 - 1, 1)
    builder.samples(t0, rows)


def by_hand(stimulus, t0, lags, flagged):
    # P and E of every pair and zone of a shot with c = 0, where r = 16x,
    # leaving out the flagged (channel, bin)
    def sample(n, channel):
        if 0 <= channel < NUM_CHANNELS and stimulus.valid[n]:
            return stimulus.data[n][channel]
        return 0

    power = [[0] * NUM_ZONES for _ in range(NUM_PAIRS)]
    energy = [[0] * NUM_ZONES for _ in range(NUM_PAIRS)]
    for i in range(SHOT_BINS):
        n = t0 + i
        for channel in range(NUM_CHANNELS):
            if (channel, i) in flagged:
                continue
            r8 = residual8(16 * sample(n, channel))
            for side, neighbour in ((0, channel - 1), (1, channel + 1)):
                q = 2 * channel + side
                y8 = replica8(sum(sample(n + lag, neighbour) for lag in lags.get(q, ())))
                power[q][i // 16] += r8 * y8
                energy[q][i // 16] += y8 * y8
    return power, energy


class ClippedNeighbours(unittest.TestCase):
    def check_shot(self, stimulus, trace, shot, lags, flagged):
        found = trace.shots[shot]
        self.assertEqual(found.clipped, flagged)
        power, energy = by_hand(stimulus, found.t0, lags, flagged)
        self.assertEqual(found.power, power)
        self.assertEqual(found.energy, energy)

    def test_first_and_last_slot_enabled_and_disabled(self):
        # channel 2 reads channel 1 through pair 4 and channel 3 through
        # pair 5; channel 1 clips at bin 100 and channel 3 at bin 200
        for swap in (False, True):
            slots = {4: {0: (not swap, -2), 5: (swap, 3)},
                     5: {0: (swap, -4), 5: (not swap, 5)}}
            builder, edges = start(slots, 1)
            rows = background(random.Random(31), range(5, 14), (1, 2, 3))
            rows[100][1] = 2047
            rows[200][3] = -2048
            shoot(builder, edges[0], rows)
            stimulus = builder.build()
            trace = Simulator(stimulus).run()
            own = {(1, 100), (3, 200)}
            read = {(2, 97), (2, 204)} if swap else {(2, 102), (2, 195)}
            self.check_shot(stimulus, trace, 0, enabled(slots), own | read)
            self.assertEqual(Release21(stimulus).run().shots[0].clipped, own)

    def test_both_codes_both_readers_and_codes_inside(self):
        # channel 3 is read by pairs 5 and 8, channel 4 by pairs 7 and 10
        slots = {5: {0: (1, 1)}, 7: {5: (1, 2)}, 8: {0: (1, -2)}, 10: {5: (1, -1)}}
        builder, edges = start(slots, 1)
        rows = background(random.Random(32), list(range(17, 33)) + list(range(42, 52)),
                          range(1, 7))
        rows[300][3] = 2047
        rows[500][4] = -2048
        rows[700][3] = 2046
        rows[800][4] = -2047
        shoot(builder, edges[0], rows)
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        own = {(3, 300), (4, 500)}
        read = {(2, 299), (4, 302), (3, 498), (5, 501)}
        self.check_shot(stimulus, trace, 0, enabled(slots), own | read)
        self.assertEqual(Release21(stimulus).run().shots[0].clipped, own)

    def test_across_and_inside_partitions(self):
        # every partition boundary in both directions: channel b is read by
        # b+1 through the exchange and by b-1 inside its partition, and
        # channel b+1 the other way round
        lags = {q: [(q % 7) - 3] for q in range(1, 15)}
        slots = {q: {q % 6: (1, lags[q][0])} for q in lags}
        builder, edges = start(slots, 1)
        rows = background(random.Random(33), range(2, 62, 2))
        clips = {}
        for number, channel in enumerate((1, 2, 3, 4, 5, 6)):
            bin_index = 64 + 160 * number
            rows[bin_index][channel] = (2047, -2048)[number % 2]
            clips[channel] = bin_index
        shoot(builder, edges[0], rows)
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        own = {(channel, bin_index) for channel, bin_index in clips.items()}
        read = set()
        for channel, bin_index in clips.items():
            # the high pair of channel - 1 and the low pair of channel + 1
            read.add((channel - 1, bin_index - lags[2 * channel - 1][0]))
            read.add((channel + 1, bin_index - lags[2 * channel + 2][0]))
        self.assertEqual(len(read), 12)
        self.check_shot(stimulus, trace, 0, lags, own | read)

    def test_first_and_last_bins_of_a_shot(self):
        # channel 3 clips on the strobe's edge, read by bin 0 of channel 2 at
        # lag -1 and bin 7 of channel 4 at lag -8. Channel 5 clips with valid
        # low ahead of it, and channel 2 on both edges after bin 1,023, the
        # first with valid low.
        slots = {5: {1: (1, -1)}, 8: {3: (1, -8)}, 9: {0: (1, -2)},
                 3: {4: (1, 1)}, 6: {2: (1, 2)}}
        builder, edges = start(slots, 1)
        t0 = edges[0]
        rows = background(random.Random(34), (0, 1, 62, 63), range(1, 7))
        shoot(builder, t0, rows)
        ahead = [0] * NUM_CHANNELS
        ahead[3] = 2047
        builder.samples(t0 - 1, [ahead])
        hidden = [0] * NUM_CHANNELS
        hidden[5] = -2048
        builder.invalid(t0 - 2, 1, [hidden])
        behind = [0] * NUM_CHANNELS
        behind[2] = 2047
        builder.invalid(t0 + SHOT_BINS, 1, [behind])
        behind = [0] * NUM_CHANNELS
        behind[2] = -2048
        builder.samples(t0 + SHOT_BINS + 1, [behind])
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        shot = trace.shots[0]
        self.assertEqual((shot.t0, shot.end, shot.long), (t0, "complete", False))
        self.check_shot(stimulus, trace, 0, enabled(slots), {(2, 0), (4, 7), (3, 1023)})
        self.assertEqual(Release21(stimulus).run().shots[0].clipped, set())

    def test_channels_zero_and_seven(self):
        # pairs 0 and 15 read the tied exchange inputs at the lags where a
        # wrapped chain would meet the clips on channels 7 and 0
        slots = {0: {0: (1, 0), 5: (1, 3)}, 1: {0: (1, -1)}, 14: {5: (1, 2)},
                 15: {0: (1, 0)}}
        builder, edges = start(slots, 1)
        rows = background(random.Random(35), range(24, 52))
        rows[400][1] = 2047
        rows[600][6] = -2048
        rows[700][7] = 2047
        rows[797][7] = -2048
        rows[800][0] = -2048
        shoot(builder, edges[0], rows)
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        own = {(1, 400), (6, 600), (7, 700), (7, 797), (0, 800)}
        self.check_shot(stimulus, trace, 0, enabled(slots), own | {(0, 401), (7, 598)})
        self.assertFalse(any(trace.shots[0].energy[0]) or any(trace.shots[0].energy[15]))

    def test_commit_changes_the_enables_between_shots(self):
        # shot 0 reads channel 3 at lag -2 through pair 5, shot 1 at +3 after
        # a commit that swaps the enables of slots 0 and 5
        before = {5: {0: (1, -2), 5: (0, 3)}}
        after = {5: {0: (0, -2), 5: (1, 3)}}
        builder, edges = start(before, 2)
        rows = background(random.Random(36), (0, 1, 36, 37, 38), (1, 2, 3))
        rows[3][3] = -2048
        rows[600][3] = 2047
        for t0 in edges:
            shoot(builder, t0, rows)
        line = builder.clocks.ring_edge_after(builder.clocks.core_edge(edges[0] + 100))
        builder.commit(write_slots(builder, line, after))
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        self.assertTrue(trace.shots[1].apply)
        own = {(3, 3), (3, 600)}
        self.check_shot(stimulus, trace, 0, enabled(before), own | {(2, 5), (2, 602)})
        self.check_shot(stimulus, trace, 1, enabled(after), own | {(2, 0), (2, 597)})

    def test_own_and_neighbour_on_one_bin(self):
        # bin 250 of channel 2 clips and reads channel 3's clip at lag 2,
        # which channel 4 reads at bin 253
        slots = {5: {0: (1, 2)}, 8: {5: (1, -1)}}
        builder, edges = start(slots, 1)
        rows = background(random.Random(37), range(14, 18), range(1, 6))
        rows[250][2] = 2047
        rows[252][3] = -2048
        shoot(builder, edges[0], rows)
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        self.check_shot(stimulus, trace, 0, enabled(slots), {(2, 250), (3, 252), (4, 253)})
        old = Release21(stimulus).run().shots[0]
        self.assertEqual(old.clipped, {(2, 250), (3, 252)})
        for q in (4, 5):
            self.assertEqual(old.energy[q][15], trace.shots[0].energy[q][15])

    def test_pair_with_cancellation_off_still_flags(self):
        # pair 5 cancels nothing, but its clipped read keeps the bin out of
        # pair 4, whose coefficient then moves from the reduced statistics
        slots = {4: {0: (1, 0)}, 5: {0: (1, 1)}}
        builder, edges = start(slots, 3, cancel=[4])
        rows = background(random.Random(38), (20,), (1, 2, 3))
        rows[16 * 20 + 6][3] = 2047
        for t0 in edges:
            shoot(builder, t0, rows)
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        self.check_shot(stimulus, trace, 0, enabled(slots), {(3, 326), (2, 325)})
        old = Release21(stimulus).run()
        self.assertEqual(old.shots[0].clipped, {(3, 326)})
        shot = trace.shots[0]
        expect = update_coefficient(0, shot.power[4][20], shot.energy[4][20], 2, 4, 1, 1, 1, 1)
        self.assertEqual(trace.shots[2].coef[4][20], expect)
        self.assertNotEqual(expect, old.shots[2].coef[4][20])
        self.assertEqual(trace.shots[2].coef[5][20], 0)

    def test_zone_flagged_throughout_keeps_its_coefficient(self):
        # channel 3 clips on every bin of zone 9, so channel 2 loses the
        # whole zone through pair 5 although its own samples count
        slots = {4: {0: (1, 0)}, 5: {0: (1, 0)}}
        builder, edges = start(slots, 3)
        rows = background(random.Random(39), (8, 9, 10), (1, 2, 3))
        for n in range(16 * 9, 16 * 10):
            rows[n][3] = (2047, -2048)[n % 2]
        for t0 in edges:
            shoot(builder, t0, rows)
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        flagged = {(channel, n) for channel in (2, 3) for n in range(16 * 9, 16 * 10)}
        self.check_shot(stimulus, trace, 0, enabled(slots), flagged)
        for partition, pair, zone, word, new in trace.shots[1].readbacks:
            if 4 * partition + pair in (4, 5) and zone == 9:
                fields = unpack_readback(word)
                self.assertEqual((fields["power"], fields["energy"]), (0, 0))
                self.assertEqual(new, fields["coefficient"])
        self.assertEqual([trace.shots[2].coef[q][9] for q in (4, 5)], [0, 0])
        old = Release21(stimulus).run()
        self.assertNotEqual([old.shots[2].coef[q][9] for q in (4, 5)], [0, 0])

    def test_outputs_part_from_release_21_with_the_first_update(self):
        slots = {5: {0: (1, 1), 5: (1, -3)}, 8: {0: (1, 2)}}
        builder, edges = start(slots, 3)
        rows = background(random.Random(40), range(0, 64, 3), (1, 2, 3, 4, 5))
        for zone in range(0, 64, 6):
            rows[16 * zone + 7][3] = (2047, -2048)[zone % 4 // 2]
        for t0 in edges:
            shoot(builder, t0, rows)
        stimulus = builder.build()
        trace = Simulator(stimulus).run()
        old = Release21(stimulus).run()
        first = edges[2] + LATENCY - 1
        self.assertEqual(trace.core[:first], old.core[:first])
        self.assertNotEqual(trace.core[first:], old.core[first:])
        self.assertEqual(trace.ring, old.ring)
        self.assertEqual([len(s.readbacks) for s in trace.shots],
                         [len(s.readbacks) for s in old.shots])
        self.assertEqual(old.shots[0].clipped, {(3, 16 * zone + 7) for zone in range(0, 64, 6)})


if __name__ == "__main__":
    unittest.main()
