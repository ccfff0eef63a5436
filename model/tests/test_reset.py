import unittest
from dataclasses import replace

import support
from xtc_arith import APPLY_EDGES, COPY_EDGES, LATENCY, SHOT_SPACING
from xtc_model import AmbiguityError, Simulator, Timing, expected, simulate
from xtc_stimulus import CMD_COMMIT, CMD_WRITE, RING_PERIOD_PS, TOP

ROW = [3, 1, -4, 1, 5, -9, 2, 6]
OUT = LATENCY - 1


def out(trace, line):
    return trace.ring[line + 5][1:]


class Release(unittest.TestCase):
    def test_core_release_edges(self):
        builder = support.new_builder(300)
        builder.samples(50, [ROW] * 100)
        builder.core_reset(100, 2)
        trace = simulate(builder.build())
        valid = [n for n, line in enumerate(trace.core) if line[1]]
        self.assertEqual(valid, list(range(50 + OUT, 100)) + list(range(104 + OUT, 150 + OUT)))
        self.assertEqual(trace.core[104 + OUT][3], tuple(16 * v for v in ROW))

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
        # four lines low: ring edges 10 to 15 are held, 15 being the release edge
        builder = support.new_builder(300)
        builder.ring_reset(10, 4)
        builder.write(16, 0, 0x20, 0x5)
        builder.read(19, 0, 0x20)
        trace = simulate(builder.build())
        self.assertTrue(all(line == (1, 0, 0) for line in trace.ring[10:16]))
        self.assertEqual(out(trace, 16), (1, CMD_WRITE << 6 | 4 << 3 | 4))
        self.assertEqual(out(trace, 21), (1, 0x5))

    def test_frame_on_release_edge_is_lost(self):
        builder = support.new_builder(300)
        builder.ring_reset(10, 4)
        builder.write(15, 0, 0x20, 0x5)
        builder.read(22, 0, 0x20)
        trace = simulate(builder.build())
        self.assertEqual(out(trace, 24), (1, 0))

    def test_ring_reset_below_four_cycles_is_refused(self):
        builder = support.new_builder(300)
        with self.assertRaises(ValueError):
            builder.ring_reset(10, 3)
        stimulus = builder.build()
        levels = list(stimulus.ring_rst_n)
        levels[10:13] = [0, 0, 0]
        with self.assertRaises(ValueError):
            simulate(replace(stimulus, ring_rst_n=levels))


class CoreReset(unittest.TestCase):
    def test_drops_pending_commit_and_refuses_while_in_reset(self):
        cycles = 1600 + SHOT_SPACING
        builder = support.new_builder(cycles)
        line = builder.write(support.FIRST_LINE, 0, 0x20, 0xF)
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
        # u_part0 refuses the commit and the rest pass it on to the top
        self.assertEqual([out(trace, start + 2)[1] for start in reads], [1, 0, 0, 0, 1])
        self.assertEqual(out(trace, kept + 2), (1, 0xF))
        self.assertEqual(trace.shots[0].cancel[:4], [1] * 4)
        self.assertTrue(trace.shots[0].apply)

    def test_commit_in_transit_acts_everywhere_or_nowhere(self):
        # a core reset of two clk cycles meets a commit frame at each point of
        # its passage. The commit acts in all five nodes or in none, no node
        # stays locked, and the next commit applies everywhere.
        config = dict(lags={1: [1], 6: [2], 10: [-1], 15: [3]}, cancel=[1, 6, 10, 15],
                      adapt={6: 3}, energy_min=5)
        next_config = dict(lags={1: [-1], 6: [0], 10: [2], 15: [-2]}, cancel=[1, 6, 10, 15],
                           adapt={6: 6}, energy_min=8)
        defaults = dict(lags={}, cancel=[], adapt={}, energy_min=4)
        first_refusals = set()
        outcomes = set()
        for offset in range(-10, 44):
            builder = support.new_builder(3400)
            clocks = builder.clocks
            line, header = support.configure(builder, support.FIRST_LINE, **config)
            reset_at = clocks.core_edge_after(clocks.ring_edge(header)) + offset
            builder.core_reset(reset_at, 2)
            shot1 = max(clocks.apply_edge(header), reset_at) + 100
            builder.shot_strobe(shot1 - 1, 1)
            builder.samples(shot1, [ROW] * 8)
            line = clocks.ring_edge_after(clocks.core_edge(shot1 + 60))
            status = []
            for node in (0, 1, 2, 3, TOP):
                status.append(line)
                line = builder.read(line, node, 0x26 if node == TOP else 0x23)
            line, next_header = support.configure(builder, line, **next_config)
            shot2 = max(clocks.apply_edge(next_header) + APPLY_EDGES + 4, shot1 + SHOT_SPACING)
            builder.shot_strobe(shot2 - 1, 1)
            builder.samples(shot2, [ROW] * 8)
            trace = simulate(builder.build())

            first, second = trace.shots
            taken = {node: kind for kind, m, node in trace.commits
                     if header < m <= header + 5 and kind in ("accept", "refuse", "pass")}
            refusing = [node for node in (0, 1, 2, 3, TOP) if taken.get(node) == "refuse"]
            if refusing:
                first_refusals.add(refusing[0])
            top_took = taken.get(TOP) == "accept"
            outcomes.add((top_took, first.apply))
            self.assertEqual(first.copied, (TOP, 0, 1, 2, 3) if first.apply else (), offset)
            if first.apply:
                self.assertTrue(top_took, offset)
            self.assert_config(first, config if first.apply else defaults, offset)
            self.assertEqual([out(trace, start + 2)[1] for start in status], [0] * 5, offset)
            self.assertEqual(out(trace, next_header)[1] & 6, 4, offset)
            self.assertTrue(second.apply, offset)
            self.assert_config(second, next_config, offset)
        self.assertEqual(first_refusals, {0, 1, 2, 3, TOP})
        self.assertEqual(outcomes, {(True, True), (True, False), (False, False)})

    def test_top_aborts_only_when_its_return_edge_sees_the_core(self):
        # a core reset in the top's look-back refuses the frame there. The
        # refusal marks an abort when the return edge sees the core out of
        # reset. Where that edge is the one at which the ring side sees the
        # release, it is an open point: outcome A marks no abort, outcome B
        # marks one, and the two differ at the ports.
        results = {"A": set(), "B": set()}
        for offset in range(-4, 44):
            builder = support.new_builder(1400)
            clocks = builder.clocks
            header = support.FIRST_LINE
            builder.commit(header)
            reset_at = clocks.core_edge_after(clocks.ring_edge(header)) + offset
            builder.core_reset(reset_at, 2)
            line = header + 8
            for _ in range(12):
                line = builder.read(line, TOP, 0x26)
            stimulus = builder.build()
            for outcome, timing in (("A", Timing()), ("B", Timing(frozenset({header + 5})))):
                simulator = Simulator(stimulus, timing=timing)
                trace = simulator.run()
                top = [kind for kind, m, node in trace.commits if node == TOP and m == header + 5]
                if top != ["refuse"]:
                    continue
                seen = simulator.core_seen[header + 5]
                after = simulator.core_seen[header + 6]
                self.assertEqual(trace.open_points,
                                 [("abort_mark", header + 5)] if (seen, after) == (0, 1) else [],
                                 offset)
                aborts = [entry for entry in trace.commits if entry[0] == "abort"]
                self.assertEqual(len(aborts), int(seen or (after and outcome == "B")), offset)
                self.assertTrue(all(entry[2] == (TOP,) for entry in aborts), offset)
                results[outcome].add((seen, after, len(aborts)))
            if trace.open_points:
                group, = [group for group in expected(stimulus)[2].groups
                          if group.kind == "abort_mark"]
                self.assertEqual(group.where, header + 5, offset)
                self.assertTrue(group.ring and not group.core, offset)
        self.assertEqual(results["A"], {(0, 0, 0), (0, 1, 0), (1, 1, 1)})
        self.assertEqual(results["B"], {(0, 0, 0), (0, 1, 1), (1, 1, 1)})

    def assert_config(self, shot, config, where):
        self.assertEqual(shot.lags, [tuple(config["lags"].get(q, ())) for q in range(16)], where)
        self.assertEqual(shot.cancel, [int(q in config["cancel"]) for q in range(16)], where)
        self.assertEqual(shot.step, [config["adapt"].get(q, 4) for q in range(16)], where)
        self.assertEqual(shot.adapt_enable, [int(q in config["adapt"]) for q in range(16)], where)
        self.assertEqual(shot.energy_min, config["energy_min"], where)

    def test_lock_drops_as_the_port_falls(self):
        # the first ring edge after rst_n falls sees the core in reset and
        # unlocks the node. A read taken on that edge returns the lock from
        # either side of it, one on the next edge reads it clear, and a write
        # whose header meets that edge is refused by the model.
        for kind, shift in (("read", 0), ("read", 1), ("write", 0), ("write", 1)):
            builder = support.new_builder(900)
            builder.commit(support.FIRST_LINE)
            reset_line = 400
            builder.core_reset(reset_line, 20)
            edge = builder.clocks.ring_edge_after(builder.clocks.core_input(reset_line))
            if kind == "read":
                builder.read(edge - 3 + shift, 0, 0x23)
                core, ring, trace = expected(builder.build())
                self.assertEqual(out(trace, edge - 1 + shift), (1, 1 - shift))
                self.assertEqual(trace.other.get(edge + 4 + shift),
                                 None if shift else (0, "read_edge"))
            elif shift:
                builder.write(edge, 0, 0x20, 0x3)
                trace = simulate(builder.build())
                self.assertEqual(out(trace, edge), (1, CMD_WRITE << 6 | 4 << 3 | 4))
            else:
                builder.write(edge - 1, 0, 0x20, 0x3)
                with self.assertRaises(AmbiguityError):
                    simulate(builder.build())

    def test_active_returns_to_defaults(self):
        cycles = 1400 + 2 * SHOT_SPACING
        builder = support.new_builder(cycles)
        line, header = support.configure(builder, support.FIRST_LINE, lags={5: [1]}, cancel=[5],
                                         adapt={5: 3})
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
        self.assertTrue(all(line[1] == 0 for line in trace.core[700:704 + OUT]))
        self.assertEqual(trace.core[704 + OUT][3], tuple(16 * v for v in ROW))


class RingReset(unittest.TestCase):
    def test_keeps_active_and_drops_pending(self):
        cycles = 1800 + 2 * SHOT_SPACING
        builder = support.new_builder(cycles)
        line, header = support.configure(builder, support.FIRST_LINE, lags={5: [2]}, cancel=[5],
                                         adapt={5: 3})
        first = support.first_shot_edge(builder, header)
        builder.shot_strobe(first - 1, 1)
        builder.samples(first, [ROW] * 8)
        line = builder.clocks.ring_edge_after(builder.clocks.core_edge(first + 100))
        line = builder.write(line, 1, 0x20, 0x0)
        pending = line
        line = builder.commit(line)
        refused = line
        line = builder.write(line, 1, 0x20, 0xF)
        builder.ring_reset(line + 8, 4)
        line += 14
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

    def test_commit_all_or_none_around_the_apply_shot(self):
        # a ring reset falls at 2.5 ns steps from 4.6 clk cycles before the
        # apply shot's bin 0 to 2.75 after it, past the copy edge. The commit
        # holds when the fall comes after edge t0-3, whose request the
        # decision at t0 still takes.
        first_config = dict(lags={1: [1], 5: [2], 9: [-1], 13: [3]}, cancel=[1, 5, 9, 13],
                            adapt={5: 3}, energy_min=6)
        second_config = dict(lags={1: [-2], 5: [4], 9: [0, 1], 13: [-3]}, cancel=[1, 5, 9, 13],
                             adapt={5: 7, 9: 2}, energy_min=9)
        outcomes = {}
        for step in range(-14, 9):
            gap_ps = 625 + 2500 * step
            builder = support.new_builder(5200)
            clocks = builder.clocks
            line, header = support.configure(builder, support.FIRST_LINE, **first_config)
            shot0 = support.first_shot_edge(builder, header)
            builder.shot_strobe(shot0 - 1, 1)
            builder.samples(shot0, [ROW] * 8)

            line = clocks.ring_edge_after(clocks.core_edge(shot0 + 100))
            line, header = support.configure(builder, line, **second_config)
            t0 = max(clocks.apply_edge(header) + APPLY_EDGES, shot0 + SHOT_SPACING)
            while (clocks.core_edge(t0) + gap_ps - clocks.ring_input(0)) % RING_PERIOD_PS:
                t0 += 1
            reset_line = (clocks.core_edge(t0) + gap_ps - clocks.ring_input(0)) // RING_PERIOD_PS
            self.assertGreater(reset_line, header + 8)
            builder.ring_reset(reset_line, 4)
            builder.shot_strobe(t0 - 1, 1)
            builder.samples(t0, [ROW] * 8)
            reads = []
            line = reset_line + 6
            for node, address in ((1, 0x08), (TOP, 0x10), (TOP, 0x26), (2, 0x23)):
                reads.append(line)
                line = builder.read(line, node, address)
            builder.shot_strobe(t0 + SHOT_SPACING - 1, 1)
            builder.samples(t0 + SHOT_SPACING, [ROW] * 8)
            trace = simulate(builder.build())

            falls = clocks.ring_input(reset_line)
            self.assertEqual(falls - clocks.core_edge(t0), gap_ps)
            first, shot, later = trace.shots
            applied = falls > clocks.core_edge(t0 - 3)
            self.assertEqual((shot.marked, shot.apply), (applied, applied), step)
            self.assertEqual(shot.copied, (TOP, 0, 1, 2, 3) if applied else (), step)

            # the whole of one configuration or of the other, never defaults
            config = second_config if applied else first_config
            for seen in (shot, later):
                self.assertEqual(seen.lags, [tuple(config["lags"].get(q, ())) for q in range(16)],
                                 step)
                self.assertEqual(seen.cancel, [int(q in config["cancel"]) for q in range(16)],
                                 step)
                self.assertEqual(seen.step, [config["adapt"].get(q, 4) for q in range(16)], step)
                self.assertEqual(seen.adapt_enable, [int(q in config["adapt"]) for q in range(16)],
                                 step)
                self.assertEqual(seen.energy_min, config["energy_min"], step)

            # staging did return to defaults, three ring edges after the fall,
            # and more than 40 ns after any copy
            self.assertEqual([out(trace, start + 2)[1] for start in reads], [0, 4, 0, 0])
            staging_resets = [m for kind, m, _ in trace.commits if kind == "staging_reset"]
            self.assertEqual(staging_resets, [reset_line + 2])
            if applied:
                margin = clocks.ring_edge(reset_line + 2) - clocks.core_edge(t0 + COPY_EDGES)
                self.assertGreater(margin, 40000, step)
            outcomes[gap_ps] = applied
        self.assertEqual(sorted(gap for gap, applied in outcomes.items() if not applied)[-1],
                         -24375)
        self.assertEqual(sorted(gap for gap, applied in outcomes.items() if applied)[0], -21875)


if __name__ == "__main__":
    unittest.main()
