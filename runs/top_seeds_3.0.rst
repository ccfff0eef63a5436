Top seeds of release 3.0
========================

The top's RTL, floorplan and scripts are those of release 2.0, and its
placement changes with the partition's views, which release 3.0 rebuilt.
Seeds 1 to 4 of the top's placement were taken through the global route
with each of the two partitions below, and since a top takes about two
minutes from placement to its final stage, every seed was taken through
detailed routing, the clock and mode stages and the final stage as well.
Each ran in a build folder of its own with ``TOP_PLACE_SEED``::

    make top-final build/top_seed3/reports/6_final_func_timing.txt \
      TOP_OUT=build/top_seed3 TOP_PLACE_SEED=3 THREADS=8 CPUS=6-8

Overflow is in tracks after the first route and after repair. Setup is the
func mode at the slow corner, at the global route and after the final stage
(the flow's ``6_final_func``), hold the fast corner after the final stage,
and the skew is the clock stage's estimate of the worst skew across a
partition pin after its buffers, all in ns at 6.666 ns.

Seeds on the first partition (G1)
---------------------------------

The first layout of release 3.0 (run R11) built the partition's clock tree
of buffers alone, 0.17 ns later than release 2.0's (Release 3.0 layout, in
runs/). With its views:

====  ========  ==============  ============  ============  ======================
Seed  Overflow  Setup, global   Setup, final  Hold, final   Port skew, flat
                route                                       (6.666 ns)
====  ========  ==============  ============  ============  ======================
1     0, 0      0.865           0.849         0.081         0.142, over 0.133
2     2, 2      0.608           0.959         0.070         0.138, over 0.133
3     21, 21    0.976           0.996         0.070         0.135, over 0.133
4     0, 0      1.402           0.892         0.076         0.146, over 0.133
====  ========  ==============  ============  ============  ======================

Seed 4 was kept at first: it tied with seed 1 at no overflow and had the
more setup at the global route. Every seed then missed the port skew of
6.666 ns in flat timing, and none reached the top's setup bar of
1.016 ns, which showed that the cause lay in the partition's views, not in
the top's placement.

Seeds on the partition with the named tree cells (G2)
-----------------------------------------------------

Run R12 named the tree's cells, and the partition's port registers came to
1.01 to 1.07 ns at the slow corner. Seeds 1 to 4 again, with the clock
stage's settings of run R13 (up to three buffers in front of a partition's
clock pin):

====  ========  ==============  ============  ============  ==============
Seed  Overflow  Setup, global   Setup, final  Hold, final   Skew, clock
                route                                       stage estimate
====  ========  ==============  ============  ============  ==============
1     0, 0      0.723           0.055         0.072         0.139
2     0, 0      1.180           0.844         0.081         0.139
3     0, 0      1.117           1.085         0.083         0.075
4     4, 4      0.958           0.860         0.079         0.087
====  ========  ==============  ============  ============  ==============

Seed 4 now overflows, and seeds 1, 2 and 3 tie at none. Seed 3 is kept:
it is the only one of the three that keeps the top's setup bar of
1.016 ns after routing, and its flat port skew is 0.121 ns against
0.133 ns. Seeds 1 and 2 lost their setup on the paths from ``corr_valid``
into ``u_input_regs`` (0.618 and 0.844 ns in the core clock's group), and
seed 1 also on the core reset's recovery at ``u_input_regs.smp_valid[3]``
(0.055 ns). Seed 3 is ``top_place_seed`` in flow/settings.tcl,
and ``build/top`` built with it is byte for byte ``build/top_seed3``.
