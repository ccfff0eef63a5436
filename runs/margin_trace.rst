Timing margin from release 1.0 to release 1.2
=============================================

Sorrento-XTC places four copies of the hardened ``xtc_partition`` in the
top ``sorrento_xtc``, which runs ``clk`` at 7.5 ns and ``ring_clk`` at
40 ns. Between release 1.0 and release 1.1 the sign-off's functional setup
slack at the slow corner fell at both levels, and the least bus margin
with it:

=========================================  ===========  ===========
Sign-off figure (func, slow)               Release 1.0  Release 1.1
=========================================  ===========  ===========
top setup slack (ns)                       1.138        0.198
partition setup slack (ns)                 0.450        0.355
least bus margin (ns)                      2.059        1.671
=========================================  ===========  ===========

The layouts were only read, and every figure below names the run that
made it. The runs are listed at the end. A cause run for the clock tree
and the release layout of 1.2 were traced later, in the last two sections
before the runs.

Clock tree of the top
---------------------

Release 1.1 adds 22 spare flops (sg13g2_sdfrbpq_1) on ``clk`` and 2 on
``ring_clk``, and the tree builder takes their clock pins as sinks. Four
station groups stand far from any other sink of ``clk`` (run C2):

=====================  ==========  =====================================
Spare group            Flops       Distance to the nearest other sink
=====================  ==========  =====================================
``spare_east_*``       2           1073 and 1094 um
``spare_north_*``      2           996 and 1015 um
``spare_south_c23_*``  2           279 and 288 um
``spare_south_c12_*``  2           266 and 269 um
the other 7 groups     14          4 to 33 um
=====================  ==========  =====================================

The tree of ``clk`` became three levels deeper and some 0.70 ns later at
every kind of sink, the partitions' clock pins included. Figures are at
the slow corner with the sign-off's cell library, the routed DEF and its
extraction, late arrival with the 5% derate (runs C1 and C2). Gated
registers are those behind the 34 clock gates, and the levels count
buffers and inverters from the port, with a gate counted as one.

===================================  ==================  ==================
``clk``                              Release 1.0         Release 1.1
===================================  ==================  ==================
sinks: registers, gated, gates       626, 568, 34        626, 568, 34
sinks: partition pins, spare flops   4, 0                4, 22
levels to registers                  11 (227), 12 (399)  14 (282), 15 (344)
levels to gated registers            11 to 13            14 to 16
levels to partition pins             6                   9, 10 at u_part3
levels to spare flops                none                14 to 16
registers min/mean/max (ns)          2.004/2.085/2.131   2.724/2.787/2.847
partition pins min/mean/max (ns)     1.186/1.198/1.208   1.889/1.903/1.915
spare flops min/mean/max (ns)        none                2.750/2.780/2.848
farthest sink                        det_data[123] reg.  ``spare_east_5``
farthest sink location (um)          (2654.4, 9.7)       (3318.7, 527.1)
farthest sink distance (um)          4061.7              4208.7
===================================  ==================  ==================

The root is the ``clk`` pin at (578.4, 1995.5) um in both releases. In
release 1.1 the two ``spare_east`` flops are the farthest sinks, 135 um
beyond the farthest register (``u_output_regs.det_data[112]``, 4073.7
um), and they sit at level 16. The ``spare_north`` flops stand 21 to 48
um from the root but 1000 um from any other sink, at level 15. The tree
stage's own log gives the same picture for ``clk``: 1198 sinks, 280
buffers, 45.3 mm of tree wire and path depths 6 to 13 in release 1.0,
against 1220 sinks, 343 buffers, 54.7 mm and depths 9 to 16 in release
1.1, so 22 more sinks cost 63 buffers and 9.4 mm of wire.

The hypothesis holds in part. Every sink was balanced to the later tree,
the partitions' pins among them. The spare flops' latency (2.750 to 2.848
ns) equals that of the top's registers, and not that of the partitions'
pins, which sit 0.88 ns lower in both releases because the partition's
views add their own insertion behind the pin (0.99 ns mean over its
registers, run P2). The latest sinks of release 1.1 are still top
registers (2.847 ns), and the farthest spares arrive at 2.767 ns. That the
spares alone made the tree deeper was not shown by a rebuild without them.

The insertion at the partitions' pins grew already in the tree stage. The
flow's reports, which time with the kit's cell library, give the earliest
``clk`` arrival of the tree (at a partition pin) and the latest:

=========================================  =================  =================
Flow report, slow, ``clk`` (ns)            Release 1.0        Release 1.1
=========================================  =================  =================
4_cts_tree, partition pin, early           1.201 (u_part0)    1.816 (u_part3)
4_cts_tree, latest register                2.293              3.078
6_final, partition pin, early              1.011 (u_part2)    1.611 (u_part0)
6_final, latest register                   2.065              2.777
=========================================  =================  =================

The clock ECO of release 1.1 put one sg13g2_buf_16 in front of
``u_part3/clk`` (1.821 to 1.915 ns, run C2) and none in release 1.0. The
``ring_clk`` tree moved the other way. Its registers arrive at 2.014 to
2.038 ns at level 11 in release 1.0 and at 1.584 to 1.611 ns at level 10
in release 1.1, and its partition pins at 1.399 to 1.440 and 1.014 to
1.035 ns. The two ``spare_ring`` flops stand within 9 um of ring
registers.

Hold cells on the top's worst path
----------------------------------

The worst functional setup path of release 1.1 runs from ``corr_valid``
into ``u_input_regs.smp_data[92]`` and keeps 0.201 ns in run H1 (0.198 ns
in the sign-off). Its data path carries 1.49 ns of hold padding at the
slow corner::

    0.201  corr_valid -> u_input_regs.smp_data[92]$_DFF_PP0_/D
           hold4118 (sg13g2_buf_1 0.116) hold4059 (sg13g2_dlygate4sd3_1 0.639)
           hold3910 (sg13g2_dlygate4sd3_1 0.623) hold3911 (sg13g2_buf_1 0.113)

The 39 setup paths (33 endpoints) within 0.5 ns of the worst all start
at ``corr_valid`` and carry 41 hold cells between them. Every one of these cells was placed
by the hold repair after the global route and is missing from the 4_cts
layout, except ``hold3348``. At the fast corner each cell was followed to
the hold paths through it (runs H2 and H3):

=====================  =============================  ======  ===========  ==========
Cell                   Hold paths through it          Paths   Least slack  Least slack
                                                              without it,  without it,
                                                              sign-off     flow view
=====================  =============================  ======  ===========  ==========
``hold4118`` buf_1     ``corr_valid`` to input regs   118     0.232        0.185
``hold4059`` dlygate   ``corr_valid`` to smp_data     12      0.220        0.171
``hold3993`` dlygate   ``corr_valid`` to smp_apply,   11      0.210        0.160
                       smp_first
``hold3910`` dlygate   ``corr_data[92]`` to           1       0.315        0.271
                       smp_data[92]
37 other bit cells     ``corr_data[N]`` to            1 each  0.199        0.154
                       smp_data[N]
=====================  =============================  ======  ===========  ==========

No path through any of the 41 cells falls below the flow's hold margin of
0.08 ns without it, in either view, so on the routed layout they serve no
hold path. Every path that they pad starts at ``corr_valid`` or at a
``corr_data`` bit and is a functional path, present in the sign-off's
func view. None starts at ``scan_en`` or ``test_mode``. The flow view of
runs H3 and H5 (kit library, both test inputs free) differs from the
sign-off's only by some 0.05 ns on these paths.

The paths were short only in the flow's estimate after the global route,
where the repair ran. That stage's fast hold report of release 1.1 has
them at the top::

    corr_data[92] -> u_input_regs.smp_data[92]  -0.126 (VIOLATED)
    corr_data[61] -> u_input_regs.smp_data[61]  -0.108 (VIOLATED)
    corr_data[62] -> u_input_regs.smp_data[62]  -0.108 (VIOLATED)

On that estimate the input register of ``smp_data[92]`` was clocked at
1.596 ns and the port's reference register at 1.188 ns, 0.408 ns apart.
On the routed wires the same two arrive at 1.127 and 1.016 ns, 0.111 ns
apart (run H4). The estimate after the global route stretched the tree of
release 1.1 where that of release 1.0 shrank (flow reports, fast corner,
``clk``):

=============================  ============================  ============================
Stage                          Release 1.0 early/late, skew  Release 1.1 early/late, skew
=============================  ============================  ============================
4_cts                          0.592/1.140, 0.548            0.859/1.472, 0.613
5_1_global_route (first)       0.546/1.072, 0.525            0.846/1.622, 0.776
6_final                        0.438/0.899, 0.461            0.679/1.188, 0.509
=============================  ============================  ============================

In release 1.1 that repair found 204 endpoints short of hold and
inserted 317 hold buffers, against 27 endpoints and 48 buffers in release
1.0, and its setup slack after the global route fell from -0.865 to
-1.538 ns in the flow's view. Release 1.1 routes globally without timing
weights (flow/global_route.tcl), and this is the likeliest cause of the
longer clock wires in the estimate, but it was not checked.

Release 1.0 did not need the padding. The same endpoints, timed alike
(runs H4 and H5), show a capture register clocked only 0.08 to 0.09 ns
after the port's reference register, at the fast corner:

===========================  ==================  ==================
Input registers, fast        Release 1.0         Release 1.1
===========================  ==================  ==================
reference register (ns)      0.799               1.016
input register (ns)          0.880 to 0.888      1.126 to 1.127
hold padding per bit (ns)    0.04 to 0.24        0.35 to 0.55
hold slack, sign-off (ns)    0.155 to 0.255      0.436 to 0.550
hold slack, flow view (ns)   0.130 to 0.229      0.390 to 0.506
===========================  ==================  ==================

The padding left some 0.3 ns of hold slack that release 1.1 does not
need, and it sits on the setup paths that set the top's margin.

Partition
---------

The partition lost 0.095 ns on one path. Its worst functional setup path
at the slow corner moved from the ``u_active`` to ``g_replica`` paths of
release 1.0 (0.450 ns) to ``u_cancel_high.acc[9]`` into
``u_cancel_high.cleaned[2]`` (0.355 ns), which kept 0.636 ns in release
1.0. The ``u_active`` paths are unchanged at 0.454 to 0.461 ns (runs P1
and P2).

===================================  ==============  ==============
acc[9] to cleaned[2], slow           Release 1.0     Release 1.1
===================================  ==============  ==============
slack (ns)                           0.636           0.355
launch, arrival at acc[9]/Q (ns)     1.447           1.456
capture clock, early (ns)            0.935           0.872
data path (ns)                       5.812           6.004
of which cells / wires (ns)          5.774 / 0.037   5.971 / 0.033
cells on the path                    29              30
nearest spare cell to the path (um)  none            120
===================================  ==============  ==============

The launching register and the next 22 cells stand within 9 um of their
places in release 1.0 and keep their delays within 0.03 ns. The tail differs. In
release 1.0 it runs ``_16301_`` (a22oi), ``rebuffer979`` (inv_1),
``_16305_`` (nand4), ``remap6439`` and ``rebuffer6764`` (buf_2). In
release 1.1 it runs ``_16293_`` (xnor2, 0.205 ns), ``_16305_`` (0.286 ns
against 0.217), ``remap6332``, ``rebuffer10135`` (buf_2) and a new
inverter pair ``_16360_`` and ``rebuffer8230`` (0.21 ns), before the same
nand3 and a21oi. The loss of 0.281 ns is 0.19 ns of data path from that
repair and 0.06 ns of earlier capture clock. Wire delay did not change,
and no spare cell stands within 120 um of the path, so the spares did not
crowd it. Whether the different repair came from the global route without
timing weights or from the placement that the spares disturbed was not
separated.

The partition's own tree barely moved (runs P1 and P2):

=========================================  ==================  ==================
Partition insertion, slow (ns)             Release 1.0         Release 1.1
=========================================  ==================  ==================
``clk``, early min / late mean / late max  0.871/1.000/1.056   0.860/0.987/1.038
``ring_clk``, the same                     0.602/0.680/0.696   0.619/0.702/0.728
=========================================  ==================  ==================

Cause run with the spare clocks alone
-------------------------------------

Layout X1 is release 1.1's top built again through the tree stage, from
the same placement, synthesis netlist, partition views and constraints,
with one change. The spare flops' clock pins are taken off before the tree
is built and hung on it afterwards, outside its balancing. Each group joins
a tree net with room under the fanout limit of 8, through a chain of
sg13g2_buf_8 beside that net's driver, one buffer for each level the net
lies above the registers' nets. The stage's log names each group's net,
for example::

    spare group east: 2 flops on clknet_4_2_0_clk, level 5 of 12, 7 buffers, 1114 um away
    spare group south_c12: 2 flops on clknet_6_4_0_clk, level 7 of 12, 5 buffers, 122 um away
    spare group north: 2 flops on clknet_0_clk, level 1 of 12, 11 buffers, 22 um away

X1 was traced like runs C3 and C4, at the 4_cts stage with the kit's cell
library and wires estimated from the placement (run C5). The release 1.2
candidate at the same stage is run C8. Levels to the spare flops count the
buffers of their chains.

===================================  ==================  ==================  ==================  ==================
``clk`` at 4_cts, slow               Release 1.0 (C3)    X1 (C5)             Release 1.1 (C4)    Release 1.2 (C8)
===================================  ==================  ==================  ==================  ==================
sinks: registers, gated, gates       626, 568, 34        626, 568, 34        626, 568, 34        626, 568, 34
sinks: partition pins, spare flops   4, 0                4, 22               4, 22               4, 22
levels to registers                  11 (227), 12 (399)  11 (461), 12 (165)  14 (282), 15 (344)  11 (586), 12 (40)
levels to gated registers            11 to 13            11 to 12            14 to 16            11
levels to partition pins             6                   6                   9                   5
levels to spare flops                none                12                  14 to 16            12 (10), 13 (12)
registers min/mean/max (ns)          2.679/2.777/2.985   3.106/3.223/3.394   3.511/3.670/3.859   2.627/2.773/2.981
partition pins min/mean/max (ns)     1.762/1.817/1.866   2.215/2.277/2.366   2.545/2.597/2.625   1.466/1.671/1.804
spare flops min/max (ns)             none                1.297/3.434         3.593/3.843         1.447/3.074
farthest sink                        det_data[123] reg.  ``spare_east_5``    ``spare_east_5``    ``spare_east_5``
farthest sink distance (um)          4061.7              4208.7              4208.7              4208.7
===================================  ==================  ==================  ==================  ==================

The tree builder's own log and the flow's 4_cts_tree report at the slow
corner agree on the depth. The report's figures are the worst setup skew
pair of ``clk``, a partition pin (early) against a register (late).

=========================================  ================  ================  ================  ================
Tree stage, ``clk``                        Release 1.0       X1                Release 1.1       Release 1.2
=========================================  ================  ================  ================  ================
sinks balanced                             1198              1198              1220              1198
clock buffers                              280               301               343               284
tree wire (mm)                             45.3              50.9              54.7              46.9
path depth                                 6 to 13           6 to 12           9 to 16           5 to 12
latency, builder's estimate (ns)           1.280 to 2.180    1.373 to 2.307    1.957 to 2.912    1.052 to 2.149
partition pin, early (ns)                  1.206 (u_part2)   1.287 (u_part1)   1.816 (u_part3)   1.019 (u_part2)
register, late (ns)                        2.276             2.440             3.038             2.276
=========================================  ================  ================  ================  ================

The flow of release 1.2 builds and times the tree with the platform's cell
library and not the kit's, so its column compares with the others only
roughly.

X1 confirms the cause for the depth. With the spare flops off the tree's
balancing and nothing else changed, the tree of ``clk`` is as deep as in
release 1.0, with 6 levels to the partitions' pins and 11 to 12 to the
registers, three levels fewer than in release 1.1. It confirms most of the
insertion as well, but not all of it. In the flow's report the partitions'
pins come 0.53 ns earlier than in release 1.1 (1.287 against 1.816 ns),
which is 0.53 of the 0.61 ns that release 1.1 lost, and the latest
register 0.60 of 0.76 ns. In the like-for-like estimate of run C5 the
partitions' pins gain back 0.32 of 0.78 ns (late mean) and the registers
0.45 of 0.89 ns. The two estimates of this stage disagree. Run C5 lies
0.68 ns above the flow's report at the partitions' pins, against 0.43 and
0.46 ns for releases 1.1 and 1.0, and this was not explained. What is left
over comes with the same sinks but 5.6 mm more tree wire and 21 more
buffers than release 1.0, from release 1.1's placement.

The spares' chains are not balanced with the registers, by design. Note
that in X1 the two ``spare_north`` flops are clocked at 1.297 ns and the
``spare_east`` pair at 2.667 ns, against 3.1 to 3.4 ns at the registers
(run C5), so an ECO that puts a spare flop to use must be timed with its
own latency. The ``ring_clk`` tree of X1 matches that of release 1.1 in
depth (10 levels to registers, 6 to the partitions' pins).

Release 1.2 against 1.0 and 1.1
-------------------------------

The release layout of 1.2 was built by the flow of commit c52d560, which
is run M11 in Margin recovery in release 1.2 (section Runs). That flow
repairs with the platform's Liberty and the sign-off's func case analysis,
keeps the spare flops off the tree's balancing as in X1 and hangs far
groups on chains with a buffer every 200 um, builds the tree to a skew
bound of 0.08 ns and keeps the clock ECO's buffers in their strip. It
repairs hold on the routed layout in a shift ECO followed by a func ECO,
which steps hold cells down on paths under 1.3 ns of func setup. It routes
globally with timing weights, places the partitions' pins where release
1.0 had them and gives those pins block diodes again in each ECO stage.
The partition's spare groups are release 1.1's twelve by name, and its
placement differs from that of the candidate of commit b646bfd, whose
figures stood here before. The earlier candidate of commit d0422b2
remains only in the release 1.2 columns of the cause run's tables (run C8
and that candidate's tree log).

Clock tree
~~~~~~~~~~

The routed tree of ``clk`` is three to four levels deeper than in release
1.0 and later at every kind of sink, by 0.17 ns at the registers (late
mean) and at the partitions' pins alike. Against release 1.1 both are 0.53
ns earlier. Figures are from the 6_final stage at the slow corner, timed
as runs C1 and C2 (run C12).

===================================  ==================  ==================  ============================
``clk`` at 6_final, slow             Release 1.0 (C1)    Release 1.1 (C2)    Release 1.2 (C12)
===================================  ==================  ==================  ============================
sinks: registers, gated, gates       626, 568, 34        626, 568, 34        626, 568, 34
sinks: partition pins, spare flops   4, 0                4, 22               4, 22
levels to registers                  11 (227), 12 (399)  14 (282), 15 (344)  14 (50), 15 (367), 16 (209)
levels to gated registers            11 to 13            14 to 16            15 to 16
levels to partition pins             6                   9, 10 at u_part3    9, 10 at u_part2 and u_part3
levels to spare flops                none                14 to 16            16 (6), 17 (16)
registers min/mean/max (ns)          2.004/2.085/2.131   2.724/2.787/2.847   2.157/2.256/2.402
partition pins min/mean/max (ns)     1.186/1.198/1.208   1.889/1.903/1.915   1.337/1.370/1.405
spare flops min/mean/max (ns)        none                2.750/2.780/2.848   2.043/2.296/2.528
farthest sink                        det_data[123] reg.  ``spare_east_5``    ``spare_east_5``
farthest sink distance (um)          4061.7              4208.7              4208.7
===================================  ==================  ==================  ============================

The tree stage's log gives 1198 sinks for ``clk``, 344 buffers, 48.5 mm
of tree wire and path depths 8 to 16, against 280 buffers, 45.3 mm and
depths 6 to 13 in release 1.0. The spare flops' chains take 59 buffers.
The partitions' pins sit at level 8 after the tree stage. The clock ECO
puts one buffer in front of ``u_part0`` (sg13g2_buf_4) and ``u_part1``
(sg13g2_buf_8) and two in front of ``u_part2`` (sg13g2_buf_8) and
``u_part3`` (sg13g2_buf_16). Eight antenna diodes sit on the partitions'
clock nets. Four at level 8 come from the clock ECO stage, and four at
levels 9 and 10, behind the new buffers, from the shift ECO. The farthest
register is ``u_output_regs.det_data[115]`` (4057.1 um, 2.397 ns). The
latest sinks are the two ``spare_north`` flops at 2.528 ns, 25 to 48 um
from the root and 983 to 997 um from any other sink. The flow's 6_final
report names ``spare_west_corner_6`` as the latest (2.394 ns), which lies
at 2.471 ns in run C12.

The four partitions' ``clk`` pins, late and early insertion (runs C12 and
C13):

=============  =====  ==============  ==============
Pin            Level  Slow (ns)       Fast (ns)
=============  =====  ==============  ==============
``u_part0``    9      1.371 / 1.240   0.556 / 0.503
``u_part1``    9      1.337 / 1.209   0.553 / 0.500
``u_part2``    10     1.365 / 1.235   0.592 / 0.536
``u_part3``    10     1.405 / 1.272   0.598 / 0.541
=============  =====  ==============  ==============

The late insertion spreads over 0.068 ns at slow and 0.045 ns at fast,
within the tree's skew bound. The latest pin's late insertion less the
earliest pin's early one is 0.196 ns at slow and 0.098 ns at fast,
without pessimism removal. The clock ECO sized its buffers from these
skews::

    u_part0: pin at 1.194 ns, its edge adds 0.043 ns, worst skew +0.227 ns, 1 of sg13g2_buf_4 for -0.064 ns
    u_part1: pin at 1.226 ns, its edge adds 0.046 ns, worst skew -0.215 ns, 1 of sg13g2_buf_8 for -0.105 ns
    u_part2: pin at 1.144 ns, its edge adds 0.029 ns, worst skew -0.363 ns, 2 of sg13g2_buf_8 for -0.143 ns
    u_part3: pin at 1.206 ns, its edge adds 0.048 ns, worst skew +0.278 ns, 2 of sg13g2_buf_16 for -0.114 ns

At the 4_cts stage, timed as run C8 with the kit's library and wires
estimated from the placement (run C14), the registers arrive at
2.983/3.257/3.486 ns and the partitions' pins at 1.907/1.975/2.076 ns
(min/mean/max). The registers have the same levels as above, and the
partitions' pins are at level 8. As in runs C3 to C5 this estimate lies
above the flow's own 4_cts report, which has ``u_part2/clk`` at 1.242 ns
(early) against 1.740 ns in run C14.

Hold cells
~~~~~~~~~~

The worst functional setup path of the top at the slow corner keeps 1.238
ns in run H8 (0.201 ns in release 1.1, run H1) and carries no hold or
delay cell. The flow's 6_final report has 1.262 ns on the same endpoint::

    1.238  corr_valid -> u_input_regs.smp_data[16]$_DFF_PP0_/D  no hold cell

Within 0.5 ns of it lie 174 setup paths to 119 endpoints. Of these, 102
start at ``corr_valid``, 34 at ``u_update_engine.round_shifted``, 20 at
``u_rb_queues.g_queue[3].u_queue``, 17 at ``u_update_engine.scale_shift``
and one at ``rst_n``, and 148 carry no hold or delay cell. The other 26
run from ``corr_valid`` into ``smp_data`` and carry 29 cells, two each on
three of them:

=============================  =====  =====================
Cells                          Count  Delay each, slow (ns)
=============================  =====  =====================
``hold*`` sg13g2_buf_1         15     0.10 to 0.14
``hold*`` dlygate4sd1_1        2      0.21
``hold*`` dlygate4sd2_1        10     0.29 to 0.33
``hold*`` dlygate4sd3_1        2      0.59 to 0.60
=============================  =====  =====================

The most padding on a path near the worst is 0.600 ns (``hold2986`` on
``smp_data[87]``, 1.403 ns of slack), against 1.49 ns on release 1.1's
worst path. Of the 29 cells, 21 were in the 4_cts layout as sg13g2_buf_1,
put there by the tree stage's hold repair. Six (``hold3095`` to
``hold3100``) first appear in the 5_1_global_route layout, whose log
reports six hold buffers inserted, and the shift ECO added ``hold3149``
and ``hold3150`` (dlygate4sd1_1). The shift ECO sized 12 of the others up
to delay cells, five of them to dlygate4sd3_1. The func ECO stepped four
down (``hold2971``, ``hold2987`` and ``hold2989`` to dlygate4sd2_1,
``hold3096`` to dlygate4sd1_1) and sized ``hold2981`` up from
sg13g2_buf_1 to dlygate4sd2_1.

Hold buffers and delay cells in each level's 6_final DEF (count K3):

=======================================  ===========  ===========  ===========
Cells                                    Release 1.0  Release 1.1  Release 1.2
=======================================  ===========  ===========  ===========
top, ``hold*`` buffers                   114          113          86
top, ``hold*`` delay cells               0            216          15
top, other sg13g2_dlygate cells          64           102          99
top, in all                              178          431          200
partition, ``hold*`` buffers             44           42           64
partition, ``hold*`` delay cells         114          129          122
partition, other sg13g2_dlygate cells    82           78           79
partition, in all                        240          249          265
=======================================  ===========  ===========  ===========

The other delay cells are buffers of the repair named ``input*``,
``output*``, ``rebuffer*`` and ``load_slew*`` that were sized to
sg13g2_dlygate. At the top of release 1.2 they are 66 ``input*`` and 33
``output*`` cells. The top holds 75 ``hold*`` cells after the tree stage,
81 after the global route and the route, 100 after the shift ECO and 101
after the func ECO. The partition holds 95, 95, 175 and 186 at the same
stages.

Partition
~~~~~~~~~

The partition's worst functional setup path at the slow corner is an
input path, and ``acc[9]`` to ``cleaned[2]`` keeps 0.275 ns more than in
release 1.0 (runs P1, P2, P7 and P8):

===================================  ====================  ====================  ====================
Partition, func, slow                Release 1.0           Release 1.1           Release 1.2
===================================  ====================  ====================  ====================
worst path start                     ``u_active``          ``u_cancel_high``     ``smp_data[16]``
                                     ``.slot_enable[9]``   ``.acc[9]``           (port)
worst path end                       ``g_replica[1]``      ``u_cancel_high``     ``u_ports``
                                     ``.replica[13]``      ``.cleaned[2]``       ``.smp_data_q[16]``
worst slack (ns)                     0.450                 0.355                 0.524
acc[9] to cleaned[2], slack (ns)     0.636                 0.355                 0.911
launch at acc[9]/Q (ns)              1.447                 1.456                 1.442
capture clock, early (ns)            0.935                 0.872                 0.960
data path (ns)                       5.812                 6.004                 5.548
of which cells / wires (ns)          5.774 / 0.037         5.971 / 0.033         5.529 / 0.019
cells on the path                    29                    30                    29
nearest spare cell (um)              none                  120                   192
===================================  ====================  ====================  ====================

The worst path into ``cleaned[2]`` starts at ``acc[9]`` again, so runs P7
and P8 give the same path. It runs 0.26 ns shorter than in release 1.0.
Its tail is ``_16301_`` (a22oi), ``rebuffer1998`` (inv_1, 0.186 ns),
``_16305_`` (nand4, 0.227 ns), ``_16306_`` (nor2b_1, 0.256 ns),
``rebuffer3887`` (inv_1, 0.177 ns), the nand3 ``_16372_`` (0.425 ns) and
``remap4026`` (a21oi, 0.300 ns), and ``cleaned[2]`` is an
sg13g2_sdfrbpq_2. The next worst partition paths are the input
``smp_data[14]`` (0.526 ns) and ``u_active.slot_tap[39]`` into
``g_replica[1].replica[13]`` (0.543 ns). The partition holds 288 spare
cells.

The partition's ``clk`` tree is 0.04 ns later at the mean than in release
1.0 and 0.15 ns later at its latest register (run P7):

=========================================  ==================  ==================  ==================
Partition insertion, slow (ns)             Release 1.0         Release 1.1         Release 1.2
=========================================  ==================  ==================  ==================
``clk``, early min / late mean / late max  0.871/1.000/1.056   0.860/0.987/1.038   0.847/1.042/1.201
``ring_clk``, the same                     0.602/0.680/0.696   0.619/0.702/0.728   0.596/0.762/0.781
=========================================  ==================  ==================  ==================

Runs
----

All runs were pinned to cores 8 to 13 with at most 4 threads, one corner
a session. Runs C1 to C4, H1 to H5, P1 and P2 worked in
``/var/cache/trace2-work``, C5 to C8 in ``/var/cache/trace3-work`` and the
rest in ``/var/cache/trace5-work``, all later ones with 2 threads
(``THREADS=2``). ``REL`` is ``rel10`` for release 1.0,
``s11`` for release 1.1 and ``s12`` for release 1.2, and
``B=/var/cache/$REL-build``.

======  ======================================================================
Run     Command
======  ======================================================================
C1, C2  ``env LAYOUT_DIR=$B/top PART_DIR=$B/partition OUT_DIR=clock/$REL-6_final``
        ``taskset -c 8-13 openroad -no_splash -exit scripts/clock_tree_trace.tcl``
C3, C4  as C1 and C2 with ``STAGE=4_cts LIBRARY=kit``
H1      ``env TOP_DIR=$B/top PART_DIR=$B/partition CORNER=slow VIEW=signoff``
        ``OUT_DIR=hold/s11-slow-signoff taskset -c 8-13 sta -no_splash -exit``
        ``scripts/hold_cell_trace.tcl``, with ``REL=s11``
H2, H3  as H1 with ``CORNER=fast``, ``VIEW=signoff`` and ``VIEW=flow``,
        ``CELLS_FILE=hold/s11-slow-signoff/cells.txt``
H4      as H1 with ``CORNER=fast``, ``ENDPOINTS_FILE=hold/endpoints.txt``
        (the endpoints of H2) and ``VIEW=signoff``, for both releases
H5      as H4 with ``VIEW=flow``
P1, P2  ``env PART_DIR=$B/partition ENDPOINTS='u_cancel_high.cleaned[2]$_DFF_PP0_/D'``
        ``OUT_DIR=partition/$REL taskset -c 8-13 openroad -no_splash -exit``
        ``scripts/partition_path_trace.tcl``
C5      ``env LAYOUT_DIR=/var/cache/x12-cause2/top``
        ``PART_DIR=/var/cache/s11-build/partition STAGE=4_cts LIBRARY=kit``
        ``OUT_DIR=clock/x1-4_cts taskset -c 8-13 openroad -no_splash -exit``
        ``scripts/clock_tree_trace.tcl``
C8      as C3 with ``REL=s12``
C12     as C1 with ``REL=s12``
C13     as C12 with ``CORNER=fast``
C14     as C8
H8      as H1 with ``REL=s12`` and ``OUT_DIR=hold/s12-slow-signoff``
P7      as P1 with ``REL=s12``
P8      as P7 with ``STARTPOINT='u_cancel_high.acc[9]$_DFF_PP0_/CLK'`` and
        ``OUT_DIR=partition/s12-acc9``
K3      for each ``$B/{top,partition}/6_final.def``, the COMPONENTS section
        read with ``awk``, counting instances named ``hold*`` by master
        (sg13g2_buf or sg13g2_dlygate) and sg13g2_dlygate instances under
        other names
======  ======================================================================

C1, C3 and P1 are release 1.0, and C2, C4, H1 to H3 and P2 release 1.1.
H4 and H5 were run on both. C5 is layout X1. C8 is the earlier release
1.2 candidate, built by the flow of commit d0422b2, whose layout was then
replaced in the same folders, first by the candidate of commit b646bfd and
then by the release layout of commit c52d560. C12 to C14, H8, P7 and P8
are the release layout, and K3 covers all three releases. ``STARTPOINT``
was added to the partition script when the worst path into ``cleaned[2]``
of the earlier candidate started at ``acc[7]``. The flow reports quoted are ``reports/`` of each level's
layout. The tree figures come from the top's 4_cts log, and the hold
cells' stages from the DEF of each stage, read like K3.

Not checked
-----------

- No clock tree was rebuilt without the spare flops, so their share of the
  extra depth is inferred from the distances and not measured.
- The estimate after the global route could not be reproduced, because the
  timing tools here cannot read that stage's database. Its figures are the
  flow's own reports. The flow view of runs H3 and H5 uses the routed
  extraction and not that estimate.
- Runs C3 and C4 estimated the 4_cts wires from placement and came out
  0.4 to 0.8 ns later than the flow's own 4_cts reports in both releases,
  so only the flow's reports are quoted for that stage.
- The typical corner and the shift mode were not traced, and the bus
  margin (2.059 to 1.671 ns) was not followed to its paths.
- The partition's repair difference was not tied to one flow change.
- X1 was built only through the tree stage, so the spares' own effect on
  the routed tree and on the sign-off's slack was not measured. The
  insertion that X1 leaves over release 1.0 was not split between the
  placement and the tree builder.
- The disagreement between run C5 and the flow's 4_cts report (0.68 ns at
  the partitions' pins, against 0.43 to 0.46 ns in C3 and C4) was not
  explained.
- The 29 hold and delay cells near release 1.2's worst setup path were
  not followed to the hold paths through them (as runs H2 and H3 did for
  release 1.1), so whether they are still needed on the routed wires is
  not known.
- The global route stage of the release layout logs six hold buffers,
  although the flow repairs hold only in the ECO stages. Where that
  repair comes from was not followed.
- Why the release layout's tree of ``clk`` is three to four levels deeper
  and 0.17 ns later than release 1.0's, with the same sinks balanced, was
  not split between the placement, the spare flops' chains and the tree
  builder.
- The sign-off's figures of release 1.2 were not compared, because its
  sign-off was still running when these runs were made. Figures for 1.2
  come from runs C12 to C14, H8, P7, P8 and K3 alone.
- Release 1.2's typical corner, shift mode and bus margin were not traced.
