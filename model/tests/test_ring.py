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
        line = support.FIRST_LINE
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
        line = support.FIRST_LINE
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
            line = support.FIRST_LINE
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
        line = support.FIRST_LINE
        starts = []
        for value in (0x8F, 0x7A, 0x00, 0x81):
            line = builder.write(line, TOP, 9, value)
            starts.append(line)
            line = builder.read(line, TOP, 9)
        trace = simulate(builder.build())
        self.assertEqual([out(trace, start + 2)[1] for start in starts], [0x8F, 0x0A, 0x02, 0x82])

    def test_energy_floor_register(self):
        builder = support.new_builder(600)
        line = support.FIRST_LINE
        starts = [line]
        line = builder.read(line, TOP, 0x10)
        for value in (0x00, 0xFF, 0x37):
            line = builder.write(line, TOP, 0x10, value)
            starts.append(line)
            line = builder.read(line, TOP, 0x10)
        starts.append(line)
        line = builder.read(line, TOP, 0x11)
        trace = simulate(builder.build())
        self.assertEqual([out(trace, start + 2)[1] for start in starts], [4, 0, 0xFF, 0x37, 0])

    def test_cut_commit_acts_on_no_node(self):
        # cut after the address byte and after the header, then one whole
        # commit while locked, cut and whole, then the shot that unlocks. The
        # commits while locked are refused by u_part0 alone and passed on by
        # the rest. The top refuses the second cut frame and aborts it at
        # once, and aborts the two refused while locked once after the apply.
        builder = support.new_builder(2600)
        builder.ring_bytes(support.FIRST_LINE, [CMD_COMMIT << 6, 0])
        builder.ring_bytes(support.FIRST_LINE + 3, [CMD_COMMIT << 6])
        line = support.FIRST_LINE + 5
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
        self.assertEqual([ring[start + 7][2] for start in counts], [1, 0, 0, 0, 1])
        self.assertTrue(all(ring[start + 7][0] for start in counts))
        # the top takes the second cut frame while its first cut lock lies
        # within the five edges it looks back on, so it refuses it
        first = support.FIRST_LINE
        cuts = sorted((m - first, node) for kind, m, node in trace.commits if kind == "cut")
        self.assertEqual(cuts, [(1, 0), (2, 1), (3, 2), (4, 0), (4, 3),
                                (5, 1), (5, TOP), (6, 2), (7, 3)])
        passes = sorted(node for kind, m, node in trace.commits
                        if kind == "pass" and m == refused + 1 + node)
        self.assertEqual(passes, [1, 2, 3])
        self.assertEqual(trace.shots[0].copied, (TOP, 0, 1, 2, 3))
        refusals = [(m - first, node) for kind, m, node in trace.commits if "refuse" in kind]
        self.assertEqual(refusals, [(8, TOP), (refused - first - 3 + 1, 0),
                                    (refused - first + 1, 0), (refused - first - 3 + 5, TOP),
                                    (refused - first + 5, TOP)])
        aborts = [entry for entry in trace.commits if entry[0] == "abort"]
        self.assertEqual([entry[2] for entry in aborts], [(TOP,), (TOP,)])
        self.assertLess(builder.clocks.core_edge(aborts[0][1]), builder.clocks.ring_edge(whole))
        self.assertGreater(aborts[1][1], trace.shots[0].t0)

    def test_cut_commit_lock_at_an_apply_is_refused_by_the_model(self):
        builder = support.new_builder(300)
        builder.ring_bytes(support.FIRST_LINE, [CMD_COMMIT << 6, 0])
        simulator = Simulator(builder.build())
        simulator.run()
        lock = builder.clocks.core_edge_after(builder.clocks.ring_edge(support.FIRST_LINE + 2))
        for node in (0, 1, 2, 3, TOP):
            self.assertEqual(len(simulator.cut_locks[node]), 1)
        with self.assertRaises(AmbiguityError):
            simulator._check_cut_lock(1, lock)
        simulator._check_cut_lock(1, lock + 40)

    def test_write_under_a_changing_lock_is_refused_by_the_model(self):
        # the top's lock rises at the return stage on the edge the entry
        # stage takes the write's header
        builder = support.new_builder(300)
        builder.commit(support.FIRST_LINE)
        builder.write(support.FIRST_LINE + 5, TOP, 3, 0x81)
        with self.assertRaises(AmbiguityError):
            simulate(builder.build())


class Commit(unittest.TestCase):
    def commit_case(self, offset, shots=2):
        cycles = 2000 + SHOT_SPACING * shots
        builder = support.new_builder(cycles)
        every = range(16)
        line, header_line = support.configure(builder, support.FIRST_LINE,
                                              lags={q: [q % 3 - 1] for q in every},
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
        line = builder.write(support.FIRST_LINE, 1, 0x20, 0x3)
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
        # the top, locked, also holds an abort pending for the second commit,
        # which it runs after the apply
        self.assertEqual([out(trace, start + 2) for start in status], [(1, 1)] * 4 + [(1, 5)])
        for start in after:
            self.assertEqual(out(trace, start + 2), (1, 0))
        self.assertEqual([out(trace, start + 2)[1] for start in counts], [1, 1, 0, 0, 2])
        kinds = [entry[0] for entry in trace.commits if entry[0] in ("apply", "abort")]
        self.assertEqual(kinds, ["apply", "abort"])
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
                commit_line = builder.commit(support.FIRST_LINE) - 3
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
            commit_line = builder.commit(support.FIRST_LINE) - 3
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


class Abort(unittest.TestCase):
    REFUSED = 2

    def refused_commit(self, builder, line):
        # a commit frame that enters with its refused flag already set
        return builder.frame(line, CMD_COMMIT, 0, 0, 0, low_bits=self.REFUSED)

    def test_refused_frame_is_aborted_by_the_top_alone(self):
        by_edge = {}
        for shift in range(3):
            builder = support.new_builder(900)
            start = support.FIRST_LINE
            line = self.refused_commit(builder, start)
            line += shift
            reads = []
            for _ in range(14):
                reads.append(line)
                line = builder.read(line, TOP, 0x26)
            counts = []
            for node in (0, 1, 2, 3, TOP):
                counts.append(line)
                line = builder.read(line, node, 0x22 if node != TOP else 0x25)
            trace = simulate(builder.build())
            for read in reads:
                by_edge[read + 2] = out(trace, read + 2)[1]
        self.assertEqual(out(trace, start), header(CMD_COMMIT, -5, refused=1))
        self.assertEqual([out(trace, read + 2)[1] for read in counts], [0, 0, 0, 0, 1])
        kinds = [(kind, m - start, node) for kind, m, node in trace.commits]
        self.assertEqual(kinds[:6], [("pass", 1, 0), ("pass", 2, 1), ("pass", 3, 2),
                                     ("pass", 4, 3), ("refuse", 5, TOP),
                                     ("abort_request", 6, TOP)])
        self.assertEqual(trace.commits[6][0::2], ("abort", (TOP,)))
        # the request rises as an abort one edge after the refusal, then the
        # acknowledge, and the top is free again
        values = [by_edge[edge] for edge in sorted(by_edge)]
        phases = [value for i, value in enumerate(values) if i == 0 or values[i - 1] != value]
        self.assertEqual(phases, [0, 4, 9, 11, 2, 0])

    def test_abort_is_marked_past_a_bin_zero(self):
        for shift, late in ((-1, 0), (0, 1), (1, 0)):
            builder = support.new_builder(900)
            start = support.FIRST_LINE
            self.refused_commit(builder, start)
            # the abort request rises a ring edge after a commit request would
            since = builder.clocks.apply_edge(start + 1)
            t0 = since + 16 + shift
            builder.shot_strobe(t0 - 1, 0)
            builder.samples(t0, [[0] * 8] * 4)
            trace = simulate(builder.build())
            abort, = [entry for entry in trace.commits if entry[0] == "abort"]
            self.assertEqual(abort[1], since + 16 + late, shift)
            self.assertFalse(trace.shots[0].apply)

    def test_abort_releases_partitions_that_took_the_frame(self):
        # the top is busy with an abort while a whole commit passes, which the
        # partitions take and the top refuses; the first abort already
        # releases them and a second one follows
        builder = support.new_builder(1600)
        line = builder.write(support.FIRST_LINE, 1, 0x20, 0x3)
        line = self.refused_commit(builder, line)
        second = line
        line = builder.commit(line) + 40
        after = []
        for node in (0, 1, 2, 3, TOP):
            after.append(line)
            line = builder.read(line, node, 0x23 if node != TOP else 0x26)
        counts = []
        for node in (0, 1, 2, 3, TOP):
            counts.append(line)
            line = builder.read(line, node, 0x22 if node != TOP else 0x25)
        strobe = builder.clocks.core_edge_after(builder.clocks.ring_edge(line)) + 4
        builder.shot_strobe(strobe, 1)
        builder.samples(strobe + 1, [[0] * 8] * 4)
        trace = simulate(builder.build())
        self.assertEqual(out(trace, second), header(CMD_COMMIT, -5, refused=1))
        taken = [node for kind, m, node in trace.commits
                 if kind == "accept" and m == second + 1 + node]
        self.assertEqual(taken, [0, 1, 2, 3])
        self.assertEqual([out(trace, start + 2)[1] for start in after], [0] * 5)
        self.assertEqual([out(trace, start + 2)[1] for start in counts], [0, 0, 0, 0, 2])
        aborts = [entry[2] for entry in trace.commits if entry[0] == "abort"]
        self.assertEqual(aborts, [(TOP, 0, 1, 2, 3), (TOP,)])
        shot, = trace.shots
        self.assertFalse(shot.apply)
        self.assertEqual(shot.cancel[4:8], [0] * 4)

    def test_top_looks_back_over_five_edges(self):
        # after an abort of the top alone, the top is free again from ring
        # edge `free`. A commit is taken only when the top was free at all
        # five edges from the one at which u_part0 took it.
        builder = support.new_builder(900)
        self.refused_commit(builder, support.FIRST_LINE)
        simulator = Simulator(builder.build())
        simulator.run()
        busy = [m for m, free in simulator.top_free.items() if not free and m > support.FIRST_LINE]
        free = max(busy) + 1
        for header_line in range(free - 7, free + 2):
            builder = support.new_builder(900)
            self.refused_commit(builder, support.FIRST_LINE)
            builder.commit(header_line)
            trace = simulate(builder.build())
            taken = {node: kind for kind, m, node in trace.commits
                     if kind in ("accept", "refuse") and m == header_line + (5 if node == TOP
                                                                            else 1 + node)}
            self.assertEqual([taken[node] for node in range(4)], ["accept"] * 4, header_line)
            accepted = header_line + 1 >= free
            self.assertEqual(taken[TOP], "accept" if accepted else "refuse", header_line)
            self.assertEqual(out(trace, header_line)[1] & 6, 4 if accepted else 2, header_line)
            aborts = [entry[2] for entry in trace.commits if entry[0] == "abort"]
            self.assertEqual(len(aborts), 1 if accepted else 2, header_line)

    def test_cut_frame_refused_by_the_top_is_still_aborted(self):
        # a commit cut after its header or its address byte while the top is
        # busy with an abort. The partitions lock until the cut passes, the
        # top refuses the header without counting it, and a second abort of
        # the top alone follows. A cut frame that the top takes marks none.
        builder = support.new_builder(900)
        self.refused_commit(builder, support.FIRST_LINE)
        simulator = Simulator(builder.build())
        simulator.run()
        busy = [m for m, free in simulator.top_free.items() if not free and m > support.FIRST_LINE]
        free = max(busy) + 1
        for length in (1, 2):
            for header_line in (free - 3, free + 1):
                builder = support.new_builder(1200)
                self.refused_commit(builder, support.FIRST_LINE)
                builder.ring_bytes(header_line, [CMD_COMMIT << 6, 0][:length])
                line = header_line + 60
                status = []
                for node in (0, 1, 2, 3, TOP):
                    status.append(line)
                    line = builder.read(line, node, 0x23 if node != TOP else 0x26)
                counts = []
                for node in (0, 1, 2, 3, TOP):
                    counts.append(line)
                    line = builder.read(line, node, 0x22 if node != TOP else 0x25)
                last = line
                line = builder.commit(line)
                strobe = builder.clocks.core_edge_after(builder.clocks.ring_edge(line)) + 40
                builder.shot_strobe(strobe, 1)
                builder.samples(strobe + 1, [[0] * 8] * 4)
                core, ring, trace = expected(builder.build())
                where = (length, header_line)
                cuts = {node: kind for kind, m, node in trace.commits
                        if "cut" in kind and m == header_line + (5 if node == TOP else 1 + node)}
                refused = header_line < free
                self.assertEqual(cuts, {0: "cut", 1: "cut", 2: "cut", 3: "cut",
                                        TOP: "cut_refuse" if refused else "cut"}, where)
                aborts = [entry[2] for entry in trace.commits if entry[0] == "abort"]
                self.assertEqual(aborts, [(TOP,)] * (2 if refused else 1), where)
                self.assertEqual([ring[start + 7] for start in status], [(1, 1, 0)] * 5, where)
                self.assertEqual([ring[start + 7] for start in counts],
                                 [(1, 1, 0)] * 4 + [(1, 1, 1)], where)
                self.assertEqual(ring[last + 5][2] & 6, 4, where)
                self.assertTrue(trace.shots[0].apply, where)
                self.assertEqual(trace.shots[0].copied, (TOP, 0, 1, 2, 3), where)


class PartitionRefusal(unittest.TestCase):
    # commit frames, whole and cut after the header or the address byte, on
    # every ring line across a commit that applies and across the aborts of
    # a frame that entered refused and of a frame that the partitions took
    # while the top was busy. Every frame that a partition refuses meets the
    # top busy too, at one of the edges at which the partitions took it or
    # with an abort pending, so a refusal by a partition never reaches a top
    # that is free.
    def scene(self, kind):
        builder = support.new_builder(1500)
        line = support.FIRST_LINE
        if kind == "apply":
            header = line
            builder.commit(line)
            t0 = builder.clocks.apply_edge(header) + 20
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, [[0] * 8] * 4)
            return builder, header + 1, header + 48
        line = builder.frame(line, CMD_COMMIT, 0, 0, 0, low_bits=Abort.REFUSED)
        builder.commit(line + 2)
        return builder, support.FIRST_LINE + 1, support.FIRST_LINE + 60

    def top_busy(self, simulator, trace, header):
        window = range(header + 1, header + 6)
        if not all(simulator.top_free.get(m, False) for m in window):
            return True
        pending = False
        events = sorted((m, kind) for kind, m, node in trace.commits
                        if node == TOP and kind in ("refuse", "cut_refuse", "abort_request"))
        for m, kind in events:
            if m < header + 5:
                pending = kind != "abort_request"
        return pending

    def test_partition_refuses_only_while_the_top_is_busy(self):
        seen = {"apply": 0, "abort": 0}
        for kind in seen:
            _, first, last = self.scene(kind)
            for line in range(first, last):
                for length in (1, 2, 3):
                    builder, _, _ = self.scene(kind)
                    if any(builder.ring_valid[line - 1:line + length + 1]):
                        continue
                    builder.ring_bytes(line, [CMD_COMMIT << 6, 0, 0][:length])
                    simulator = Simulator(builder.build())
                    try:
                        trace = simulator.run()
                    except AmbiguityError:
                        continue
                    refusing = [node for what, m, node in trace.commits
                                if what in ("refuse", "cut_refuse") and node != TOP
                                and m == line + 1 + node]
                    if refusing:
                        seen[kind] += 1
                        self.assertTrue(self.top_busy(simulator, trace, line), (kind, line, length))
        self.assertTrue(all(count > 10 for count in seen.values()), seen)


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
        # a read within the snapshot's age of a change has two outcomes
        self.assertEqual(ring[racing + 7], (1, 1, 0))
        self.assertEqual(trace.other[racing + 7], (1, "counter_age"))


if __name__ == "__main__":
    unittest.main()
