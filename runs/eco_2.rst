Release 2.1 change of the partition
===================================

Release 2.1 keeps a clipped bin out of the zone statistics (Sorrento-XTC
specification, Zone statistics): a bin whose own sample is -2,048 or 2,047
adds nothing to P or E of its channel's two pairs. The change is made on
release 2.0's routed partition (run R10) as a scripted stage, run E2, with
its pins, outline, cells and clock tree kept. The top's database is release
2.0's, and the four copies carry the change through the partition's new
views. Every figure below comes from the build of commit ``94704df`` unless
marked.

The frozen base
---------------

rtl/, tb/, model/, the cases and the layout scripts of release 2.0 stay as
they are, and ``make`` builds release 2.0's databases from them. ``make
handoff`` compares release 2.0's hand-off, rebuilt from main, with that of
its release run (``release-2.0-check``): all 48 files match, 40 byte for
byte and the GDS and SPEF files of both levels once their dates are left
out (runs/handoff_2.0_dateless_sums.txt, written from the release run's
folders, whose plain sums equal runs/handoff_2.0_sums.txt).

The patches
-----------

``eco/`` holds the change as patches, which ``make eco-sources`` applies
to a copy of rtl/, model/, tb/, the cases and the constraints in
``build/eco2/src``. The patched generator then writes both grades' cases
from the patched model, the model's 104 unit tests run, and
scripts/eco_design.py writes the four design descriptions of the change
into ``build/eco2/designs``. The patched RTL is synthesised there
(``make eco-synth``, 17,095 cells against release 2.0's 16,983, as the
sign-off counts them), and that netlist is the
reference of the sign-off's equivalence check.

=================  ==========================================================
Patch              Change
=================  ==========================================================
``rtl.patch``      ``xtc_cancel``: a full-scale detect on ``own_delay2`` and
                   the flag register ``clipped``, one edge ahead of ``r8``;
                   ``xtc_zone_stats``: ``y8_delay3`` loads zero on a flagged
                   bin, so both products of the bin are zero
``model.patch``    the rule in the model, release 2.0 kept as a subclass
                   without it, and 11 unit tests
``cases.patch``    a part ``clipped_bins`` of the ``framing`` run (standard)
                   and of its fast piece ``framing_1``
``tb.patch``       the bench's default case folder
=================  ==========================================================

The part ``clipped_bins`` holds every case of the rule on channels 2 to 5
(partitions 1 and 2): each full-scale code alone on each channel, 2,046 and
-2,047, two zones whose every bin clipped, clipped first, last and both end
bins of a zone, two zones whose reduced E falls under the energy floor (48
against 64), and clipped samples in a cut shot, in a zero-coefficient shot
and outside any shot. The generator checks each case against the model
under release 2.0's rule and under wrong rules (one polarity, codes off by
one), so that every case that can show the rule does. Samples at full
scale also sit in older runs, whose expected outputs moved with the rule
(workload, reset_core, reset_ring, lag_edges, edge_channels).

The patched bench passes all 12 runs on the patched RTL at both grades, in
the sign-off's own bench runs of the four configurations of the change.
``make eco-mutants`` runs it, standard and fast runs, on release 2.0's
files and on eleven hand-made mutants, and fails unless each one fails a run
(``build/eco2/mutants/summary.log``):

================  ==============================================  ===================
Mutant            Change                                          Runs that fail
================  ==============================================  ===================
release20         release 2.0's partition files                   12 of 24
only_high         2,047 detected alone                            framing, both grades
only_low          -2,048 detected alone                           12 of 24
high_2046         2,046 detected in place of 2,047                12 of 24
low_2047          -2,047 detected in place of -2,048              4 of 24
early             flag from ``own_delay1``, one edge early        12 of 24
late              flag from ``own_delay3``, one edge late         12 of 24
p_gated_only      E reads an ungated y8, P the gated one          3 of 24
e_gated_only      P reads an ungated y8                           12 of 24
other_channel     flag of the other channel                       15 of 24
low_pair_only     pair 2h gated alone                             10 of 24
ungated           no gate on ``y8_delay3``                        12 of 24
================  ==============================================  ===================

With a mutant that changes a comment only, the script fails as it must::

    comment_only     18 s  exit 0  passed 24 of 24  failed: none
    eco mutants: 1 mutants pass every run

The sign-off's own draw on the patched RTL gives, against release 2.0's
runs on the same commit's build:

=======================  ===================  ===================
Figure                   Release 2.0          Release 2.1
=======================  ===================  ===================
Partition mutants        96.7%, 90% control   96.7%, 90% control
                         at both grades       at both grades
Top mutants              93.3%; control 70%   93.3%; control 70%
                         standard, 75% fast   standard, 75% fast
Partition coverage       lines 100%,          lines 100%,
                         branches 99.01%      branches 99.03%
Top coverage             lines 100%,          lines 100%,
                         branches 99.45%      branches 99.45%
=======================  ===================  ===================

No mutant of the four draws fell on the changed lines, which the hand-made
ones cover.

The layout change
-----------------

``flow/eco_partition.tcl`` is the stage (``make eco-final``). It reads
release 2.0's final partition, finds the registers by name, and adds the
change's cells beside the registers they serve:

=====================  ==================  =================================================
Cells                  Kind                Role
=====================  ==================  =================================================
18 per design          added               full-scale detect, 9 a channel beside
                                           ``own_delay2`` (nand4, nand3, nor3, nor4, and3,
                                           mux2)
32                     added               ``sg13g2_nor2b_1`` in front of each
                                           ``y8_delay3`` register
2                      added               ``sg13g2_buf_1`` driving pairs 0 and 1's gates
2                      spare               ``sg13g2_buf_1`` (``spare_banks_3``,
                                           ``spare_coef_3``) driving pairs 2 and 3's gates
2                      spare               ``sg13g2_sdfrbpq_1`` (``spare_banks_15`` and
                                           ``spare_banks_16``), the flag registers of the
                                           low and high channel
=====================  ==================  =================================================

Spares are taken where one of the needed kind lies within 150 um of the
place it serves. Only the buffers of pairs 2 and 3 and the flops met that,
since the groups hold no four-input gates and no nor2b. No new flop could
hang on a leaf clock net, because every free leaf is at the fanout limit of
8 or clocks port registers, and the tree is frozen. Both flags are
therefore spare flops of one group, ``banks``: its gate enable leaves its
tie for the group's high tie, and the group's third flop takes the gate's
old tie on its D pin, so that no tie cell is left unloaded. Each flag takes
its reset from the statistics' core reset, its shift enable from the
nearest net with a load to spare, and joins the core chain just ahead of
its nearest register (``u_coef.coef_next[13]`` and ``[21]``). The chain
check of the stage counts 2,861 flops on ``clk``, two of them the used
spares.

With every start cell locked, the new cells are legalised beside their
registers, the 123 nets that the edit touched lose their wires, and the
router wires them again inside an incremental global route. It ends with no
violation and no antenna, and the fill is placed again. The sign-off's
frozen check against release 2.0's rebuilt database finds 52 cells added,
none removed, moved or resized, ports, pins, pin order, outline, placement
and clock tree kept, and 137 nets rerouted (the router also moved some
neighbours' wires).

Before the detailed route the stage times the port registers' clock pins
on placement estimates, before and after the edit. Their spread stays at
0.0537 ns and no arrival moves (0.0000 ns), within the 7 ps that release
2.0's routed port skew of 0.126 ns leaves at 6.666 ns, and so also within
the 24 ps at 7.5 ns.

Power estimate
--------------

``make eco-power-estimate`` prices each added or used cell at the mean
power of its kind on release 2.0's workload, and the opened group's gate,
its two clock buffers and its free flop at the running tree's figures
(``build/eco2/partition/reports/power_estimate.txt``). It gives 0.0541 mW at
133.33 MHz and 0.0609 mW at 150 MHz against headroom of 0.067 and 0.089 mW.
The two clock buffers of the opened branch are 0.039 mW of it. The
sign-off's power on the changed layout is 18.546 mW at 133.33 MHz (+0.053)
and 20.850 mW at 150 MHz (+0.059), against 18.56 and 20.88 mW.

The changed paths
-----------------

``make eco-paths`` times the change's paths with the stand-alone
constraints of the changed partition at each grade, mode and corner
(``build/eco2/partition/paths``). The table gives setup and hold in ns, the
worse of the two channels: into each flag from the detect, from each flag
through the gates into ``y8_delay3``, the y8 data through the gates, and
the scan hops into and out of each flag.

========  =====  ======  ==============  ==============  ==============  ==============  ==============
Grade     Mode   Corner  Flag data       Flag to gates   y8 data         Scan hop in     Scan hop out
========  =====  ======  ==============  ==============  ==============  ==============  ==============
standard  func   slow    5.029 / 1.007   5.660 / 1.079   6.240 / 0.582   6.567 / 0.422   6.175 / 0.681
standard  func   typ     5.951 / 0.575   6.295 / 0.632   6.648 / 0.346   6.838 / 0.241   6.627 / 0.396
standard  func   fast    6.452 / 0.339   6.660 / 0.387   6.866 / 0.206   6.999 / 0.136   6.862 / 0.235
standard  shift  slow    36.554 / 1.007  37.185 / 1.079  37.765 / 0.582  38.092 / 0.422  37.700 / 0.681
standard  shift  typ     37.476 / 0.575  37.820 / 0.632  38.173 / 0.346  38.364 / 0.241  38.152 / 0.396
standard  shift  fast    37.977 / 0.339  38.185 / 0.387  38.391 / 0.206  38.524 / 0.136  38.387 / 0.235
fast      func   slow    4.220 / 1.007   4.851 / 1.079   5.431 / 0.582   5.758 / 0.422   5.366 / 0.681
fast      func   typ     5.142 / 0.575   5.486 / 0.632   5.839 / 0.346   6.029 / 0.241   5.818 / 0.396
fast      func   fast    5.643 / 0.339   5.851 / 0.387   6.057 / 0.206   6.190 / 0.136   6.053 / 0.235
fast      shift  slow    36.554 / 1.007  37.185 / 1.079  37.765 / 0.582  38.092 / 0.422  37.700 / 0.681
fast      shift  typ     37.476 / 0.575  37.820 / 0.632  38.173 / 0.346  38.364 / 0.241  38.152 / 0.396
fast      shift  fast    37.977 / 0.339  38.185 / 0.387  38.391 / 0.206  38.524 / 0.136  38.387 / 0.235
========  =====  ======  ==============  ==============  ==============  ==============  ==============

The least hold is the scan hop into a flag at the fast corner, 0.136 ns,
against the partition's least hold of 0.081 ns, and no hold cell was
needed. Setup is met with 4.2 ns or more at 6.666 ns.

Against release 2.0
-------------------

Sign-off figures of the partition at 7.5 / 6.666 ns; flat figures from
``make eco-checks``.

=======================================  ====================  ====================
Figure                                   Release 2.0           Release 2.1
=======================================  ====================  ====================
Partition setup, slow corner (ns)        0.572 / 0.375         0.571 / 0.374
Partition hold, fast corner (ns)         0.081                 0.082
Partition power (mW)                     18.493 / 20.791       18.546 / 20.850
Partition clock skew (ns)                0.117                 0.133
Partition IR drop (%)                    0.175 / 0.197         0.175 / 0.197
Flat func setup, slow (ns)               1.235 / 0.426         1.235 / 0.426
Flat shift setup, slow (ns)              1.014                 1.003
Flat hold, fast (ns)                     0.093                 0.093
Least bus margin (ns)                    2.514 / 1.705         2.514 / 1.705
Port skew at the partition pins (ns)     0.126                 0.126
=======================================  ====================  ====================

The partition's clock skew rose because the two used spares now count among
its clocked registers, behind their group's gate. Flat shift setup lost
11 ps on its worst path, from the ``rst_n`` port through the core reset
tree into ``u_part2/u_active.slot_tap[38]``, the same path as in release
2.0: the two flags now load that tree's nets. No other figure moved by
more than 1 ps.

The top's partition run
-----------------------

The top's power counts each partition copy at the power of the
partition's own run on the same GDS and RTL. Both grades' partition runs
read one GDS and RTL, and the first sign-off of ``sorrento_xtc_eco2`` ran
after both of them, took the 150 MHz run and read 92.20 mW at 133.33 MHz
(8.81 mW of its own and four times 20.85 mW). Release 2.0's runs had been
made in the order partition, top, partition, top, which hid this. Every
top configuration now names the partition run of its own grade
(``report`` of its ``xtc_partition`` macro), and ``make signoff`` keeps
that order. Run again, the top of the change reads 82.99 mW.

Routing headroom
----------------

The stored gcell usage of the routed database is that of release 2.0's
global route, which the incremental route left as it was, so the
headroom of the changed partition rests on release 2.0's dump with each of
the 137 rerouted nets moved (scripts/eco_gcells.py): the old wires give
back a track of their layer in each gcell they cross and the new ones take
one. Since release 2.0's dump caps usage at capacity, 87 gcells come out
over capacity by up to 15 tracks, mostly on Metal1 and Metal2, which the
detailed route shows to be an artefact of the method (no violation). The
``banks`` group's free tracks go from 0, 0, 2, 4 and 5 (Metal1 to Metal5)
to -1, -3, 2, 2 and 4.

Not run
-------

- The change's power was not simulated at the gate level beyond the
  sign-off's own power check.
- The estimate of the routing headroom is an estimate, as above.
