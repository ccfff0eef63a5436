import unittest

import support
from xtc_stimulus import Builder, Clocks

FAST_PERIOD_PS = 6667
FAST_START_PS = 23779


class RingPhase(unittest.TestCase):
    def test_standard_period_checks_every_phase(self):
        clocks = Clocks(support.RING_START_PS)
        self.assertFalse(clocks.drifts())
        self.assertTrue(clocks.clear_of_edges())
        with self.assertRaises(ValueError):
            Builder(10, 20000)

    def test_fast_period_drifts(self):
        clocks = Clocks(FAST_START_PS, FAST_PERIOD_PS)
        self.assertTrue(clocks.drifts())
        self.assertFalse(clocks.clear_of_edges())

    def test_margin_is_the_bench_rule(self):
        # ring edge 1639 lies exactly 500 ps after a clk edge, edge 1640 498 ps
        clocks = Clocks(FAST_START_PS, FAST_PERIOD_PS)
        self.assertEqual(clocks.ring_edge(1639) % FAST_PERIOD_PS, 500)
        self.assertEqual(clocks.ring_edge(1640) % FAST_PERIOD_PS, 498)
        self.assertTrue(clocks.clear_of_edges(span_ps=clocks.ring_edge(1639)))
        self.assertFalse(clocks.clear_of_edges(span_ps=clocks.ring_edge(1640)))
        self.assertTrue(clocks.clear_of_edges(span_ps=clocks.ring_edge(1640) - 1))

    def test_short_span_passes_and_long_span_fails(self):
        # the bench looks one clk period past the last edge, so 9842 clk
        # cycles end short of ring edge 1640 and 9843 reach it
        Builder(9842, FAST_START_PS, FAST_PERIOD_PS).build()
        builder = Builder(9843, FAST_START_PS, FAST_PERIOD_PS)
        with self.assertRaises(ValueError):
            builder.build()

    def test_cut_down_case_is_checked_over_its_final_span(self):
        builder = Builder(12000, FAST_START_PS, FAST_PERIOD_PS)
        builder.truncate(9000)
        builder.build()


if __name__ == "__main__":
    unittest.main()
