Robust closure of release 3.1
=============================

Release 3.0 (run R13) closed its top at one placement seed of four and
missed two bars: the top's func setup at 7.5 ns, set by the bound from
``ring_rst_n`` into ``u_part3``, and the partition's global route, which
ended one track over. This record gives the causes as the reports of R13
and of its four top seeds show them, the fixes and their figures before and
after. The fixes were judged at the global route or, for the top, after its
final stage, which takes about three minutes a seed. Pairs of figures are
7.5 / 6.666 ns. The seeds of R13 are those of the table "Seeds on the
partition with the named tree cells (G2)" in Top seeds of release 3.0, in
runs/.

Causes
------

Ring reset arc
~~~~~~~~~~~~~~

The view's setup arc for ``ring_rst_n`` is the latest recovery check that
the raw reset reaches inside the partition. Its path runs from the pin
(west edge, y 309.5 um) through the test bypass of the ring's reset
synchronizer and the OR and bypass mux of the staging reset, then through
the staging reset's buffer tree to the staging registers of pair 3:

::

    ring_rst_n -> input4241 (buf_4, 8, 306) -> rebuffer4503 (buf_1) -> rebuffer1193 (buf_4, 118, 299)
      -> _15713_ (mux2, 222, 299) -> rebuffer1638 (buf_1) -> _15883_ (or2) -> _15884_ (mux2, 219, 291)
      -> fanout_tree_484 (buf_1) -> fanout3898 (buf_1) -> fanout_tree_481 (buf_4, 334, 227)
      -> fanout_tree_477 (buf_1, 737, 227) -> 482 -> 483 -> 487 -> 486 (buf_1 each, 720 to 750 um)
      -> u_ring_node.u_staging.g_pair[3].g_slot[1].slot_reg[4] RESET_B (760, 212)
    arrival 4.448 ns, 0.239 ns inside the partition's own bound of 5.0 ns

The 210 endpoints are 184 staging and cancel registers, the two
synchronizer stages and 25 clock gates. By group, at R13 and at release
2.0's layout (the latest path of each group, slack to the partition's
bound of 5.0 ns):

==============================  ====================  ====================
Registers                       Release 2.0           R13
==============================  ====================  ====================
Staging, pair 0                 (202, 289), 2.310     (156, 275), 1.727
Staging, pair 1                 (322, 205), 1.462     (312, 248), 2.018
Staging, pair 2                 (313, 127), 0.710     (209, 236), 1.300
Staging, pair 3                 (746, 239), 1.489     (731, 246), 0.239
Reset synchronizer              (250, 325), 3.737     (255, 333), 3.562
==============================  ====================  ====================

The registers did not move far. What changed is the tree. Synthesis and
the placement stage build one tree for the staging reset (148 loads, 32
buffers of sg13g2_buf_8 at the centres of their groups), and the
placement's repair then sizes every cell for area on paths that meet and
restructures buffers (RSZ-0051: 631 cells down, 718 buffers removed, 121
inserted). The partition's own bound is met with room, so the tree was
taken down to single-drive buffers strung in chains: five buf_1 in series
beside pair 3 at R13, nine in release 2.0 beside pair 2. The path at R13
spends 2.87 ns from the staging mux to the register, where a tree of buf_8
would spend under one. The view carries that into the top as one arc for
the pin, whichever mode the top is in.

Top port paths
~~~~~~~~~~~~~~

The paths of seeds 1 and 2 of R13, stage by stage (slow corner, 6.666 ns,
placement wires up to the global route and extraction after it):

=================  ===================================  ===================================
Stage              Seed 1                               Seed 2
=================  ===================================  ===================================
Placement          corr_valid 1.647; reset 2.893 (10)   corr_valid 1.749; reset 3.108 (10)
Clock stage        0.342: buffer buf_1, 2 hold cells;   1.364: buffer buf_8, 1 hold cell;
                   reset 1.664 (22)                     reset 2.402 (16)
Global route       0.341; reset 0.798 (30)              1.363; reset 2.294 (17)
Detailed route     0.580; reset 1.196 (30)              1.460; reset 2.745 (17)
Partition clocks   0.580; reset 1.196 (30)              1.461; reset 2.746 (17)
Shift round        0.578; reset 0.633 (40)              0.839: buffer buf_1; reset 2.746 (17)
Final              0.619; reset 0.055 (44)              0.839; reset 2.746 (17)
=================  ===================================  ===================================

``corr_valid`` is the worst of its five endpoints (``framing_valid`` and
``smp_valid[0..3]``), and "reset" the recovery from the core reset into
``u_input_regs.smp_valid[3]``, with the buffers on its path in brackets.

* ``corr_valid``. One port buffer drives all five endpoints. Hold repair
  took it from buf_8 down to buf_1 (0.86 ns into 0.18 pF with a slew of
  1.1 ns) for the hold of some of them: at seed 1 in the clock stage, on
  placement wires, with two hold cells behind it, and at seed 2 in the
  shift round, whose own setup check is at 40 ns and does not see the func
  paths. The step-down of hold cells could not take it back up, since
  buf_8 is not among the hold cells. The mask gates hang on ``smp_valid``'s
  output and play no part.
* Core reset. Each round of repair after the placement adds buffers on
  reset nets against crosstalk (RSZ-9970, 31, 3, 10, 8 and 8 nets at seed
  1). The tree's buffer for a group that mixed strip registers with loads
  elsewhere stood over a partition and was legalised into c01 at (314,
  1009) um, and the repeaters from there to the west strip were put into
  the same corner of the channel, one round after another, 44 in the end
  and 5.6 ns of delay. At seed 2 the same growth sat on the root of the
  tree in the top region and reached the shot control.

Seed 4
~~~~~~

Seed 4 of R13 overflowed by one track on four gcell edges of the south
strip's top row, under ``u_part3`` at x 2,635 to 3,103 um (horizontal,
among ``clock_spare_east_3`` and the south strip's output nets), after the
first route and after repair alike. Its worst final path was the same
``corr_valid`` path, 0.860 ns, with the port buffer at buf_1.

Clock stage skew
~~~~~~~~~~~~~~~~

The clock stage left a copy alone while its estimate was within the 7.5 ns
grade's 0.15 ns less the gain, so seeds 1 and 2 of R13 (estimate 0.139 ns)
got no buffer, where the closing grade's bar is 0.133 ns. The estimate
read 0.075 ns at seed 3, where flat timing gave 0.121 ns. On the
partition of run R11 the flat skews of seeds 1 to 3 were 0.142, 0.138 and
0.135 ns. Seeds 1, 2 and 4 of R13 were not timed flat.

Partition overflow
~~~~~~~~~~~~~~~~~~

The edge at (72.0, 388.8) to (79.2, 396.0) um is crossed by twelve nets of
the low neighbour's lag select: a22oi and nand4 cells stacked in a column
at x 65 to 80 um from y 340 to 540 um, and their outputs running north to
the detects at y 450 to 520 um (``_08109_`` from (72, 367) to (74, 461),
``_07243_`` from (76, 340) to (65, 518)). The gcells there lose vertical
tracks to the TopMetal1 strap's via stacks at x 65.28 um and to the Metal5
straps at y 396.9 and 487.6 um. Release 2.0 had the same column, at 57%
cell density in a box of 60 by 140 um around the edge against 60% at R13,
and ended with no overflow.

Fixes
-----

Reset trees kept as built
~~~~~~~~~~~~~~~~~~~~~~~~~

The trees behind the listed reset ports (``ring_rst_n`` at the partition,
``rst_n`` and ``ring_rst_n`` at the top) are built from a buf_16 beside
the reset's driver, and their buffers and nets are left to no repair
(flow/settings.tcl, ``fanout_tree_kept``). At the top, the loads of a
strip's placement group get a branch of their own whose buffers stand in
the strip. The constraints' bounds and the single view per corner are
unchanged. A region for the ring node was not needed.

Port buffers and hold at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input port now gets a buf_4 that no repair resizes, at the top as
at the partition (``input_port_buffer``). A first fix kept the top's port
buffers through hold repair alone, but at seed 2 the buffer had already
come out of the clock stage as buf_1, sized for area, and drove the five
registers 0.67 ns late. The top's clock stage still pads hold on its
estimates, as in release 3.0. One run left the top's hold to the routed
rounds alone; they ended at 0.061 to 0.066 ns of hold at seeds 1, 2 and 4,
under the margin of 0.08 ns. Its flat timing also read hold misses of up to
0.056 ns at ``det_data``, but that session had read release 3.0's
stand-alone constraints of the top by mistake (the seeds' folders now get
their own), so those misses are not counted. A hold cell of the top's that the smallest
buffer does not make worth keeping is now removed in the routed rounds
when its path keeps the margin without it (``hold_cell_removal``); the
func round removed 2 to 33 such cells a seed.

Raw reset nets at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Once the ring reset arc was short, the top's setup at 7.5 ns was set by
the raw ``rst_n`` from its pin to the partitions' reset pins, a net of a
dozen loads that the repairs had strung with 24 repeaters (2.69 ns into
``u_part2/rst_n`` at seed 1, against 1.41 ns at R13's seed 3). The port
nets of ``rst_n`` and ``ring_rst_n`` at the top get a kept tree of their
own however few their loads (``fanout_tree_port_nets``), and reach the
partitions in 0.89 to 1.25 ns.

Clock stage
~~~~~~~~~~~

The stage's limit is the closing grade's port skew, 0.133 ns
(``partition_skew_limit``), and it prints the two pairs that bound each
copy. Each seed is judged on flat port skew.

Partition global route
~~~~~~~~~~~~~~~~~~~~~~

The lag selects' a22oi, nand4 and and4 cells keep a site of room on each
side in the legalisation (``padded_masters``), which cleared the edge at
(525.6, 252.0) um and took the first route's overflow from 7 to 3 edges.
The two edges by the west edge stayed. Placement changes moved the excess
rather than removed it:

==========================================  ==================  ====================
Trial (global route only)                   Overflow, first     Clock power at the
                                            and after repair    clock stage (mW)
==========================================  ==================  ====================
Ring tree kept, no other change             7, 4                5.159
Density band 50% over x 0-100, y 340-540    9, 6 (moved east)   not taken on
Routability-driven placement                7, 4 (no change)    not taken on
Lag-select cells padded                     3, 2                5.097
Padding in a box by the west edge           5, 2                5.024
Both paddings                               3, 3                5.478
Target density 0.52                         1, 1                5.373
Target density 0.50                         0, 0                5.380
==========================================  ==================  ====================

A lower target density clears them, but spreads the registers and costs
about 0.22 mW of clock power at the clock stage, more than the partition
has in hand. The global route now keeps 60% of Metal2 and 10% of Metal4
back, in place of 65% and 15%, and with the padded lag selects it ends
with no overflow after the first route. With the old lag-select placement
the same setting left one edge over, so the margin is thin (Open items,
README). The detailed route takes the same time, about 4 s at 8 threads.
Cells around an edge that a route leaves over capacity also get a site of
room and are routed again, up to three rounds; at the released layout no
round was needed.

Partition setup
~~~~~~~~~~~~~~~

With the padded lag selects, the decode from ``u_active.slot_tap[99]``
into ``g_replica[3].u_replica.lower_half[12]`` came out 0.071 ns slower,
0.287 ns at 6.666 ns in flat timing against the bar of 0.309 ns. The func
round on the routed layout now repairs setup up to 0.40 ns
(``func_eco_setup_margin``); it resized four cells and took that path to
0.424 ns.

Power after the clock stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make stage-power`` times the partition's clock-stage database at the
typical corner with the activity that R13's sign-off recorded on the
bench's workload, does the same for R13's clock-stage database, and adds
the difference to R13's measured power. The clock power in the table of
trials above is this script's. For the released partition:

===============  ==================  ==================
Group (mW)       133.33 MHz change   150 MHz change
===============  ==================  ==================
Registers        -0.000              -0.000
Logic            -0.014              -0.016
Clock network    -0.053              -0.061
SRAMs            +0.000              +0.000
Estimate         18.566 mW           20.872 mW
===============  ==================  ==================

Both lie under 18.70 and 21.04 mW, so the layout was taken on to routing.
The script's own totals read some 5.3 mW under the sign-off's, mostly in
the registers, so only its differences are used.

Seeds
-----

With all of the above, seeds 1 to 4 were taken through the final stage
(``make top-seeds``), timed by the flow at both grades and flat at both
grades. Overflow is after the first route and after repair; setup is the
top's func mode at the slow corner, hold the flow's at the fast corner,
port skew the worst on ``clk`` by flat timing, and the stage's figure its
estimate after the buffers, all in ns:

====  ==========  ==============  ===========  ==============  ============  ============  =========================
Seed  Overflow    Top setup       Hold, fast   Flat setup      Port skew     Stage         Verdict
                  7.5 / 6.666                  7.5 / 6.666     7.5 / 6.666   estimate
====  ==========  ==============  ===========  ==============  ============  ============  =========================
1     5, 2        2.117 / 1.308   0.083        1.214 / 0.405   0.101         0.108         overflow missed
2     0, 0        2.109 / 1.300   0.085        1.214 / 0.405   0.100         0.110         every bar met (released)
3     0, 0        1.817 / 1.008   0.081        1.214 / 0.405   0.148         0.153         setup and port skew missed
4     1, 0        2.040 / 1.231   0.082        1.214 / 0.405   0.112         0.105         every bar met
====  ==========  ==============  ===========  ==============  ============  ============  =========================

Flat hold was met at every seed, grade and corner (0.084 to 0.101 ns at
the fast corner). Seed 1 did not meet every bar, so the released seed is
seed 2, which with seed 4 meets them all (``top_place_seed`` in
flow/settings.tcl). The two seeds that miss stay open items:

* Seed 1 ends two tracks over on two gcell edges in c01 beside the west
  strip, at (100.8, 993.6) and (252.0, 993.6) um, horizontal, among the
  channel's bus and the kept reset tree's nets. The cells around them are
  fixed bus stations, so the local room had nothing to move.
* Seed 3 keeps a hold cell of the clock stage (buf_1) behind
  ``corr_valid``'s port buffer that drives all five of its registers, 0.39 ns
  with a slew of 0.40 ns, and its hold need kept it. Its copies' registers
  also spread wider than one delay at each clock pin can balance: the
  stage's best was 0.153 ns at ``u_part3`` with two buf_16, and flat
  timing gave 0.148 ns at 6.666 ns.

The clock stage's estimate after the buffers lay within 0.011 ns of flat
timing at every seed (0.108 / 0.101, 0.110 / 0.100, 0.153 / 0.148, 0.105 /
0.112), where release 3.0's seed 3 read 0.075 against 0.121 ns.

Results
-------

The release run of commit ``90b14e4`` rebuilt R14 byte for byte and gave
SIGNOFF PASS at all four configurations (Release 3.1 sign-off):

===================================  ===================  ===================  ===================
Figure                               Release 3.0 (R13)    Release 3.1 (R14)    Bar
===================================  ===================  ===================  ===================
``ring_rst_n`` arc, slow view        4.33                 2.27                 3.90
Partition setup, func                0.580 / 0.336        0.575 / 0.377        0.530 / 0.286
Top setup, func                      1.761 / 1.084        2.109 / 1.300        1.825 / 1.034
Flat setup, func                     1.168 / 0.359        1.214 / 0.405        1.118 / 0.309
Hold, partition / top / flat         0.085 / 0.083 /      0.072 / 0.101 /      met
                                     0.083                0.101
Flat setup, shift (40 ns)            1.017                1.917                met
Least bus margin                     2.413 / 1.604        2.445 / 1.636        0.333
Port skew, flat                      0.121                0.100                0.150 / 0.133
Partition global route overflow      5, 1                 0, 0                 none after repair
Partition power (mW)                 18.634 / 20.949      18.603 / 20.914      18.75 / 21.09
Top with partitions (mW)             83.19 / 93.50        82.89 / 93.16        83.9 / 94.38
Static IR drop at 150 MHz            0.198% / 0.398%      0.194% / 0.441%      2.0% / 1.0%
===================================  ===================  ===================  ===================

Pairs are 7.5 / 6.666 ns, or partition / top for the IR drop. The
partition measured 0.037 mW over the estimate after its clock stage at
133.33 MHz and 0.042 mW over it at 150 MHz.

Not checked
-----------

The kept reset trees are not buffered against crosstalk, which the
router's repair had done on every reset net and no limit asks for; their
noise was not analysed. The stage-by-stage paths were reported for seeds 1
and 2 of R13 only; the new seeds were judged after their final stage. The
global-route trials were judged at the global route and the clock stage,
without routing them.
