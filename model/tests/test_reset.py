import unittest

import support
from xtc_arith import COPY_EDGES, SHOT_SPACING
from xtc_model import Simulator, simulate
from xtc_stimulus import CMD_COMMIT, CMD_WRITE, TOP

ROW = [3, 1, -4, 1, 5, -9, 2, 6]


def out(trace, line):
    return trace.ring[line + 5][1:]


class Release(unittest.TestCase):
    def test_core_release_edges(self):
        builder = support.new_builder(300)
        builder.samples(50, [ROW] * 100)
        builder.core_reset(100, 2)
        trace = simulate(builder.build())
        valid = [n for n, line in enumerate(trace.core) if line[1]]
        self.assertEqual(valid, list(range(66, 100)) + list(range(120, 166)))
        self.assertEqual(trace.core[120][3], tuple(16 * v for v in ROW))

    def test_strobe_on_first_accepted_edge(self):
        builder = support.new_builder(600)
        builder.core_reset(200, 2)
        builder.shot_strobe(203, 1)
        builder.shot_strobe(204, 1)
        builder.samples(204, [ROW] * 10)
        trace = simulate(builder.build())
        self.assertEqual(len(trace.shots), 1)
        self.assertEqual(trace.shots[0].t0, 205)
        self.assertTrue(trace.shots[0].zero_coef)

    def test_ring_release_edges(self):
        builder = support.new_builder(300)
        builder.ring_reset(10, 2)
        builder.write(14, 0, 0x20, 0x5)
        builder.read(17, 0, 0x20)
        trace = simulate(builder.build())
        self.assertTrue(all(line == (1, 0, 0) for line in trace.ring[10:14]))
        self.assertEqual(out(trace, 14), (1, CMD_WRITE << 6 | 4 << 3 | 4))
        self.assertEqual(out(trace, 19), (1, 0x5))

    def test_frame_on_release_edge_is_lost(self):
        builder = support.new_builder(300)
        builder.ring_reset(10, 2)
        builder.write(13, 0, 0x20, 0x5)
        builder.read(20, 0, 0x20)
        trace = simulate(builder.build())
        self.assertEqual(out(trace, 22), (1, 0))


class CoreReset(unittest.TestCase):
    def test_drops_pending_commit_and_refuses_while_in_reset(self):
        cycles = 1600 + SHOT_SPACING
        builder = support.new_builder(cycles)
        line = builder.write(4, 0, 0x20, 0xF)
        line = builder.commit(line)
        builder.core_reset(300, 40)
        views = Simulator(builder.build())
        blind = [m for m in range(line, 200) if not views.core_seen[m]]
        self.assertTrue(blind)
        refused = None
        for m in blind:
            if all(not views.core_seen[m + j] for j in range(1, 6)):
                refused = m
                break
        self.assertIsNotNone(refused)
        status = builder.read(line, 0, 0x23) - 3
        builder.commit(refused)
        after = max(blind) + 2
        accepted = after
        line = builder.commit(after)
        reads = []
        for node in (0, 1, 2, 3, TOP):
            reads.append(line)
            line = builder.read(line, node, 0x22 if node != TOP else 0x25)
        kept = line
        line = builder.read(line, 0, 0x20)
        strobe = builder.clocks.core_edge_after(builder.clocks.ring_edge(line)) + 40
        builder.shot_strobe(strobe, 1)
        builder.samples(strobe + 1, [ROW] * 4)
        trace = simulate(builder.build())
        self.assertEqual(out(trace, status + 2), (1, 1))
        self.assertEqual(out(trace, refused), (1, CMD_COMMIT << 6 | 3 << 3 | 2))
        self.assertEqual(out(trace, accepted), (1, CMD_COMMIT << 6 | 3 << 3 | 4))
        self.assertEqual([out(trace, start + 2)[1] for start in reads], [1] * 5)
        self.assertEqual(out(trace, kept + 2), (1, 0xF))
        self.assertEqual(trace.shots[0].cancel[:4], [1] * 4)
        self.assertTrue(trace.shots[0].apply)

    def test_lock_drops_as_the_port_falls(self):
        # the first ring edge after rst_n falls already sees the node unlocked
        for kind in ("read", "write"):
            builder = support.new_builder(900)
            builder.commit(4)
            reset_line = 400
            builder.core_reset(reset_line, 20)
            edge = builder.clocks.ring_edge_after(builder.clocks.core_input(reset_line))
            if kind == "read":
                builder.read(edge - 3, 0, 0x23)
                trace = simulate(builder.build())
                self.assertEqual(out(trace, edge - 1), (1, 0))
            else:
                builder.write(edge - 1, 0, 0x20, 0x3)
                trace = simulate(builder.build())
                self.assertEqual(out(trace, edge - 1), (1, CMD_WRITE << 6 | 4 << 3 | 4))

    def test_active_returns_to_defaults(self):
        cycles = 1400 + 2 * SHOT_SPACING
        builder = support.new_builder(cycles)
        line, header = support.configure(builder, 4, lags={5: [1]}, cancel=[5], adapt={5: 3})
        first = support.first_shot_edge(builder, header)
        builder.shot_strobe(first - 1, 1)
        builder.samples(first, [ROW] * 8)
        builder.core_reset(first + 200, 2)
        builder.shot_strobe(first + 400, 1)
        builder.samples(first + 401, [ROW] * 8)
        trace = simulate(builder.build())
        applied, later = trace.shots
        self.assertTrue(applied.apply)
        self.assertEqual((applied.cancel[5], applied.lags[5], applied.step[5]), (1, (1,), 3))
        self.assertEqual((later.cancel[5], later.lags[5], later.step[5]), (0, (), 4))
        self.assertFalse(later.apply)

    def test_reset_in_shot(self):
        builder = support.new_builder(1600)
        builder.shot_strobe(299, 1)
        builder.samples(300, [ROW] * 1024)
        builder.core_reset(700, 2)
        trace = simulate(builder.build())
        self.assertEqual(trace.shots[0].end, "reset")
        self.assertTrue(all(line[1] == 0 for line in trace.core[700:720]))
        self.assertEqual(trace.core[720][3], tuple(16 * v for v in ROW))


class RingReset(unittest.TestCase):
    def test_keeps_active_and_drops_pending(self):
        cycles = 1800 + 2 * SHOT_SPACING
        builder = support.new_builder(cycles)
        line, header = support.configure(builder, 4, lags={5: [2]}, cancel=[5], adapt={5: 3})
        first = support.first_shot_edge(builder, header)
        builder.shot_strobe(first - 1, 1)
        builder.samples(first, [ROW] * 8)
        line = builder.clocks.ring_edge_after(builder.clocks.core_edge(first + 100))
        line = builder.write(line, 1, 0x20, 0x0)
        pending = line
        line = builder.commit(line)
        refused = line
        line = builder.write(line, 1, 0x20, 0xF)
        builder.ring_reset(line + 8, 2)
        line += 12
        reads = []
        for node, address in ((1, 0x20), (1, 0x08), (1, 0x22), (1, 0x23), (TOP, 0x26),
                              (TOP, 5)):
            reads.append(line)
            line = builder.read(line, node, address)
        second = first + SHOT_SPACING
        builder.shot_strobe(second - 1, 1)
        builder.samples(second, [ROW] * 8)
        trace = simulate(builder.build())
        self.assertEqual(out(trace, pending), (1, CMD_COMMIT << 6 | 3 << 3 | 4))
        self.assertEqual(out(trace, refused), (1, CMD_WRITE << 6 | 5 << 3 | 2))
        self.assertEqual([out(trace, start + 2)[1] for start in reads], [0, 0, 0, 0, 0, 0x04])
        applied, later = trace.shots
        self.assertTrue(applied.apply)
        self.assertFalse(later.apply)
        self.assertEqual((later.cancel[5], later.lags[5], later.step[5]), (1, (2,), 3))

    def test_commit_point_is_the_copy_edge(self):
        # the ring reset keeps its ring line while the apply shot moves past it
        outcomes = set()
        for shift in range(-6, 4):
            builder = support.new_builder(1400)
            line, header = support.configure(builder, 4, lags={5: [2], 9: [-1]}, cancel=[5, 9],
                                             adapt={5: 3})
            clocks = builder.clocks
            start = support.first_shot_edge(builder, header)
            reset_line = clocks.ring_edge_after(clocks.core_edge(start + 40))
            builder.ring_reset(reset_line, 2)
            falls = clocks.ring_input(reset_line)
            t0 = clocks.core_edge_after(falls) + shift - COPY_EDGES
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, [ROW] * 8)
            trace = simulate(builder.build())
            shot, = trace.shots
            marked = clocks.core_edge(t0) < falls
            applied = clocks.core_edge(t0 + COPY_EDGES) < falls
            self.assertEqual(shot.marked, marked, shift)
            self.assertEqual(shot.apply, applied, shift)
            self.assertEqual(shot.copied, (TOP, 0, 1, 2, 3) if applied else (), shift)
            expected = ((2,), (-1,), 1, 3) if applied else ((), (), 0, 4)
            self.assertEqual((shot.lags[5], shot.lags[9], shot.cancel[9], shot.step[5]), expected,
                             shift)
            outcomes.add((marked, applied))
        self.assertEqual(outcomes, {(True, True), (True, False), (False, False)})


if __name__ == "__main__":
    unittest.main()
