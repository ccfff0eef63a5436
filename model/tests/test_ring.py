import unittest

import support
from xtc_arith import SHOT_SPACING
from xtc_model import AmbiguityError, Simulator, expected, simulate
from xtc_stimulus import CMD_COMMIT, CMD_NONE, CMD_READ, CMD_WRITE, RING_PERIOD_PS, TOP


def out(trace, line):
    # ring_out of the frame byte that entered at ring line `line`
    return trace.ring[line + 5][1:]


def header(command, hop, done=0, refused=0, reserved=0):
    return (1, command << 6 | (hop & 7) << 3 | done << 2 | refused << 1 | reserved)


class Frames(unittest.TestCase):
    def test_write_then_read_every_node(self):
        builder = support.new_builder(900)
        line = 4
        frames = []
        for node in (TOP, 0, 1, 2, 3):
            address = 3 if node == TOP else 0x09
            value = 0x83 if node == TOP else 0x85
            frames.append(("write", node, line))
            line = builder.write(line, node, address, value)
            frames.append(("read", node, line))
            line = builder.read(line, node, address)
        trace = simulate(builder.build())
        for kind, node, start in frames:
            hop = 0 if node == TOP else node + 1
            command = CMD_WRITE if kind == "write" else CMD_READ
            self.assertEqual(out(trace, start), header(command, hop - 5, done=1))
            if kind == "read":
                self.assertEqual(out(trace, start + 2), (1, 0x83 if node == TOP else 0x85))

    def test_unserved_hops_pass_untouched(self):
        builder = support.new_builder(600)
        line = 4
        starts = []
        for hop in (6, 7):
            starts.append((hop, line))
            line = builder.frame(line, CMD_WRITE, hop, 0x20, 0x0F, low_bits=1)
        idle = line
        line = builder.frame(line, CMD_NONE, 3, 0x55, 0xAA)
        trace = simulate(builder.build())
        for hop, start in starts:
            self.assertEqual(out(trace, start), header(CMD_WRITE, hop - 5, reserved=1))
            self.assertEqual(out(trace, start + 2), (1, 0x0F))
        self.assertEqual(out(trace, idle), header(CMD_NONE, 3 - 5))
        self.assertEqual(out(trace, idle + 1), (1, 0x55))

    def test_lag_clamp_and_slots_beyond_num_lags(self):
        for num_lags in (2, 4, 6):
            builder = support.new_builder(900)
            line = 4
            line = builder.write(line, 2, 8 + 1, 0x80 | 0x0C)
            line = builder.write(line, 2, 8 + 0, 0x80 | 0x13)
            line = builder.write(line, 2, 8 + 5, 0x81)
            reads = []
            for address in (9, 8, 13, 0x21, 0x30):
                reads.append(line)
                line = builder.read(line, 2, address)
            trace = simulate(builder.build(), num_lags=num_lags)
            values = [out(trace, start + 2)[1] for start in reads]
            slot5 = 0x81 if num_lags > 5 else 0
            self.assertEqual(values, [0x88, 0x80 | 0x18, slot5, num_lags, 0], num_lags)

    def test_top_step_codes(self):
        builder = support.new_builder(600)
        line = 4
        starts = []
        for value in (0x8F, 0x7A, 0x00, 0x80):
            line = builder.write(line, TOP, 9, value)
            starts.append(line)
            line = builder.read(line, TOP, 9)
        trace = simulate(builder.build())
        self.assertEqual([out(trace, start + 2)[1] for start in starts], [0x8F, 0x0A, 0x01, 0x81])

    def test_cut_commit_acts_on_no_node(self):
        # cut after the address byte and after the header, then one whole
        # commit while locked, cut and whole, then the shot that unlocks
        builder = support.new_builder(2600)
        builder.ring_bytes(4, [CMD_COMMIT << 6, 0])
        builder.ring_bytes(7, [CMD_COMMIT << 6])
        line = 9
        reads = []
        for node in (0, 1, 2, 3, TOP):
            for address in ((0x23, 0x22) if node != TOP else (0x26, 0x25)):
                reads.append(line)
                line = builder.read(line, node, address)
        whole = line
        line = builder.commit(line)
        builder.ring_bytes(line, [CMD_COMMIT << 6, 0])
        line += 3
        refused = line
        line = builder.commit(line)
        counts = []
        for node in (0, 1, 2, 3, TOP):
            counts.append(line)
            line = builder.read(line, node, 0x22 if node != TOP else 0x25)
        strobe = builder.clocks.core_edge_after(builder.clocks.ring_edge(line)) + 4
        builder.shot_strobe(strobe, 1)
        builder.samples(strobe + 1, [[0] * 8] * 4)
        core, ring, trace = expected(builder.build())
        self.assertEqual([ring[start + 7] for start in reads], [(1, 1, 0)] * 10)
        self.assertEqual(ring[whole + 5], (1, 1, CMD_COMMIT << 6 | 3 << 3 | 4))
        self.assertEqual(ring[refused + 5], (1, 1, CMD_COMMIT << 6 | 3 << 3 | 2))
        self.assertEqual([ring[start + 7][2] for start in counts], [1] * 5)
        self.assertTrue(all(ring[start + 7][0] for start in counts))
        cuts = sorted((m, node) for kind, m, node in trace.commits if kind == "cut")
        self.assertEqual(cuts, [(5, 0), (6, 1), (7, 2), (8, 0), (8, 3),
                                (9, 1), (9, TOP), (10, 2), (11, 3), (12, TOP)])
        self.assertEqual(trace.shots[0].copied, (TOP, 0, 1, 2, 3))

    def test_cut_commit_lock_at_an_apply_is_refused_by_the_model(self):
        builder = support.new_builder(300)
        builder.ring_bytes(4, [CMD_COMMIT << 6, 0])
        simulator = Simulator(builder.build())
        simulator.run()
        lock = builder.clocks.core_edge_after(builder.clocks.ring_edge(6))
        for node in (0, 1, 2, 3, TOP):
            self.assertEqual(len(simulator.cut_locks[node]), 1)
        with self.assertRaises(AmbiguityError):
            simulator._check_cut_lock(1, lock)
        simulator._check_cut_lock(1, lock + 40)

    def test_write_under_a_changing_lock_is_refused_by_the_model(self):
        # the top's lock rises at the return stage on the edge the entry
        # stage takes the write's header
        builder = support.new_builder(300)
        builder.commit(4)
        builder.write(9, TOP, 3, 0x81)
        with self.assertRaises(AmbiguityError):
            simulate(builder.build())


class Commit(unittest.TestCase):
    def commit_case(self, offset, shots=2):
        cycles = 2000 + SHOT_SPACING * shots
        builder = support.new_builder(cycles)
        every = range(16)
        line, header_line = support.configure(builder, 4, lags={q: [q % 3 - 1] for q in every},
                                              cancel=every, adapt={q: 2 for q in every})
        # the synchronised request rises at the first clk edge after the top's
        # request edge, plus one
        rise = builder.clocks.ring_edge(header_line + 5)
        edge = 0
        while builder.clocks.core_edge(edge) <= rise:
            edge += 1
        apply_edge = edge + 1
        self.assertEqual(apply_edge, builder.clocks.apply_edge(header_line))
        t0 = apply_edge + 16 + offset
        for k in range(shots):
            builder.shot_strobe(t0 + SHOT_SPACING * k - 1, 1)
            builder.samples(t0 + SHOT_SPACING * k, [[1] * 8] * 16)
        return builder, simulate(builder.build()), t0

    def test_commit_applies_at_computed_shot(self):
        for offset, applied in ((-1, 1), (0, 0)):
            with self.subTest(offset=offset):
                _, trace, t0 = self.commit_case(offset)
                shots = trace.shots
                self.assertEqual(shots[0].t0, t0)
                self.assertEqual([s.apply for s in shots], [k == applied for k in range(2)])
                self.assertEqual(shots[applied].copied, (TOP, 0, 1, 2, 3))
                before = shots[0] if applied else None
                after = shots[applied]
                self.assertEqual(after.lags, [(q % 3 - 1,) for q in range(16)])
                self.assertEqual(after.cancel, [1] * 16)
                self.assertEqual(after.step, [2] * 16)
                self.assertEqual(after.adapt_enable, [1] * 16)
                if before is not None:
                    self.assertEqual(before.lags, [()] * 16)
                    self.assertEqual(before.cancel, [0] * 16)
                    self.assertEqual(before.step, [4] * 16)

    def test_lock_refusals_and_unlock(self):
        builder = support.new_builder(2400)
        line = builder.write(4, 1, 0x20, 0x3)
        commit_line = line
        line = builder.commit(line)
        second = line
        line = builder.commit(line)
        refused_write = line
        line = builder.write(line, 1, 0x20, 0xC)
        line = builder.write(line, TOP, 7, 0x85)
        status = []
        for node in (0, 1, 2, 3, TOP):
            status.append(line)
            line = builder.read(line, node, 0x23 if node != TOP else 0x26)
        strobe = builder.clocks.core_edge_after(builder.clocks.ring_edge(line)) + 4
        self.assertGreater(strobe, builder.clocks.apply_edge(commit_line) + 16)
        builder.shot_strobe(strobe, 1)
        builder.samples(strobe + 1, [[0] * 8] * 4)
        late = builder.clocks.ring_edge_after(builder.clocks.core_edge(strobe + 200))
        self.assertGreater(late, line)
        line = late
        after = []
        for node in (0, 1, 2, 3, TOP):
            after.append(line)
            line = builder.read(line, node, 0x23 if node != TOP else 0x26)
        counts = []
        for node in (0, 1, 2, 3, TOP):
            counts.append(line)
            line = builder.read(line, node, 0x22 if node != TOP else 0x25)
        kept = line
        line = builder.read(line, 1, 0x20)
        trace = simulate(builder.build())
        self.assertEqual(out(trace, commit_line), header(CMD_COMMIT, -5, done=1))
        self.assertEqual(out(trace, second), header(CMD_COMMIT, -5, refused=1))
        self.assertEqual(out(trace, refused_write), header(CMD_WRITE, -3, refused=1))
        self.assertEqual(out(trace, refused_write + 3), header(CMD_WRITE, -5, refused=1))
        for start in status:
            self.assertEqual(out(trace, start + 2), (1, 1))
        for start in after:
            self.assertEqual(out(trace, start + 2), (1, 0))
        self.assertEqual([out(trace, start + 2)[1] for start in counts], [1, 2, 1, 1, 2])
        self.assertEqual(out(trace, kept + 2), (1, 0x3))
        self.assertEqual(trace.shots[0].copied, (TOP, 0, 1, 2, 3))
        self.assertEqual(trace.shots[0].cancel[4:8], [1, 1, 0, 0])

    def test_commit_refused_while_acknowledge_high(self):
        # a second commit on each ring edge after the first one applies: it is
        # taken only once both the lock and the synchronised acknowledge are low
        status = {}
        outcome = {}
        for shift in range(14):
            for probe in ("status", "commit"):
                builder = support.new_builder(1200)
                commit_line = builder.commit(4) - 3
                apply_edge = builder.clocks.apply_edge(commit_line)
                builder.shot_strobe(apply_edge + 15, 0)
                builder.samples(apply_edge + 16, [[0] * 8] * 2)
                edge = builder.clocks.ring_edge_after(builder.clocks.core_edge(apply_edge + 16)) + shift
                if probe == "status":
                    builder.read(edge - 3, 0, 0x23)
                    status[edge] = out(simulate(builder.build()), edge - 1)[1]
                else:
                    builder.commit(edge - 1)
                    trace = simulate(builder.build())
                    outcome[edge] = [kind for kind, m, node in trace.commits if m == edge and node == 0][0]
        for edge in status:
            self.assertEqual(outcome[edge] == "accept", status[edge] == 0, (edge, status[edge]))
        self.assertIn(2, status.values())

    def test_acknowledge_seen_on_status(self):
        # three runs, one ring edge apart, read the top's status on every edge
        by_edge = {}
        for shift in range(3):
            builder = support.new_builder(1200)
            commit_line = builder.commit(4) - 3
            apply_edge = builder.clocks.apply_edge(commit_line)
            builder.shot_strobe(apply_edge + 16 - 1, 0)
            builder.samples(apply_edge + 16, [[0] * 8] * 2)
            line = builder.clocks.ring_edge_after(builder.clocks.core_edge(apply_edge)) + shift
            reads = []
            for _ in range(10):
                reads.append(line)
                line = builder.read(line, TOP, 0x26)
            trace = simulate(builder.build())
            for start in reads:
                by_edge[start + 2] = out(trace, start + 2)[1]
        values = [by_edge[edge] for edge in sorted(by_edge)]
        phases = [value for i, value in enumerate(values) if i == 0 or values[i - 1] != value]
        # locked, locked with the acknowledge, the acknowledge alone, neither
        self.assertEqual(phases, [1, 3, 2, 0])
        self.assertEqual(values.count(3), 1)


class Status(unittest.TestCase):
    def test_counters_after_settling(self):
        cycles = 600 + SHOT_SPACING * 3
        builder = support.new_builder(cycles)
        first = 400
        builder.shot_strobe(first - 1, 0)
        builder.samples(first, [[0] * 8] * 1030)
        builder.shot_strobe(first + 500, 0)
        builder.shot_strobe(first + 1080, 0)
        second = first + SHOT_SPACING
        builder.shot_strobe(second - 1, 0)
        builder.samples(second, [[0] * 8] * 40)
        settle = builder.clocks.core_edge(second + 40) + 30 * RING_PERIOD_PS
        line = builder.clocks.ring_edge_after(settle)
        reads = []
        for address in range(0x20, 0x25):
            reads.append(line)
            line = builder.read(line, TOP, address)
        racing = builder.clocks.ring_edge_after(builder.clocks.core_edge(first + 1024)) + 3
        builder.read(racing, TOP, 0x22)
        core, ring, trace = expected(builder.build())
        values = [ring[start + 7] for start in reads]
        self.assertEqual(values, [(1, 1, 2), (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 1)])
        self.assertEqual(ring[racing + 7][0], 0)


if __name__ == "__main__":
    unittest.main()
