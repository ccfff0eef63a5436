Timing margin from release 1.0 to release 1.1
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
made it. The runs are listed at the end.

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

Runs
----

All runs were pinned to cores 8 to 13 with at most 4 threads, one corner
a session, in ``/var/cache/trace2-work``. ``REL`` is ``rel10`` for
release 1.0 and ``s11`` for release 1.1, and ``B=/var/cache/$REL-build``.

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
======  ======================================================================

C1, C3 and P1 are release 1.0, and C2, C4, H1 to H3 and P2 release 1.1.
H4 and H5 were run on both. The flow reports quoted are ``reports/`` of each
level's layout, and the tree figures come from the top's 4_cts log.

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
