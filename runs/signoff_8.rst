Release 1.3 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-24 from a
clean clone of commit ``d8c0d14``, the release commit, with an empty
``build/`` and an empty ``HOME``, on 8 pinned cores with 8 threads,
followed by ``make handoff`` in the same checkout. The run built release
1.0's layout from commit ``77d5688`` for the frozen check, synthesized both
levels, laid them out to GDS, ran the sign-off command with its release
bars on the partition and then on the top, and then the project's own
checks. It took 35 minutes, and the hand-off 3.5 minutes. Its layouts are
those of run R9 (run W4 of the power recovery): both final DEFs are the
same, apart from their header, as those of the working build that the
figures of ``d8c0d14`` were recorded on. Its key lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 73 s
    PASS  frozen       4 of 4 items passed, 109 s
    PASS  power        4 of 4 items passed, 244 s
    PASS  lvs          11 of 11 items passed, 325 s
    PASS  drc          3 of 3 items passed, 386 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_partition: 31 passed; not applicable: rebuilt, levels, faults
    PASS  slack        45 of 45 items passed, 66 s
    PASS  frozen       4 of 4 items passed, 69 s
    PASS  power        4 of 4 items passed, 114 s
    PASS  drc          3 of 3 items passed, 734 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sorrento_xtc: 32 passed; not applicable: rebuilt, faults
    rules: PASS, scan rules: 18 passed, 0 failed
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11224 cycles of 40 ns in every chain, 1.514 s
    PASS flat timing func slow (and typ, fast, shift slow, typ, fast)
    PASS bus plan: 33 buses
    PASS port skew: 2 sessions, limit 2% of the period
    signoff: xtc_partition sorrento_xtc power-sources scan-shift xprop flat-timing bus-plan port-skew route-headroom passed
    PASS xtc_partition: 17 of 17 files read without fault, 54 s of reading
    PASS sorrento_xtc: 17 of 17 files read without fault, 38 s of reading

Slack by mode and corner
------------------------

Worst slack in ns, as the sign-off's figures give it (setup counts
recovery, and hold counts removal). The partition is timed alone, the top
with the partition's views, and flat timing reads both netlists with the
sign-off's extraction and cell library.

=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
Level      Mode   Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
partition  func   0.512        0.986        1.254        0.342        0.200        0.077
partition  shift  0.263        2.085        3.148        0.342        0.200        0.077
top        func   1.467        2.099        2.443        0.175        0.136        0.087
top        shift  2.187        4.218        5.352        0.175        0.136        0.087
flat       func   0.640        2.129        2.480        0.164        0.093        0.036
flat       shift  1.117        3.601        5.029        0.164        0.093        0.036
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========

The partition's worst setup path in func is the port input ``smp_data[20]``
into ``u_ports.smp_data_q[20]``, against the budget's input delay of
5.5 ns. Flat timing has no such budget, and its worst path is the
partition's ``g_replica[3].u_replica.replica[13]`` at 0.640 ns in
``u_part0``, ``u_part1`` and ``u_part3``, which the partition's own
analysis also gives 0.640 ns (a query of that endpoint on the sign-off's
slow func session). The top's worst setup path runs from ``corr_valid``
into the input registers in the west strip. In shift the partition's
worst is its reset bypass from ``rst_n`` into the readback's write-back
FIFO, and the flat worst the same bypass from the top's ``rst_n`` into
``u_part3``. The top's worst hold path at the fast corner is
``corr_data[60]`` into its input register (0.087 ns). Flat timing's worst
hold paths are the top's ``ring_in_data[2]`` into ``u_ring_node``'s entry
register (0.036 ns) and ``corr_data[60]`` into its input register
(0.053 ns), which flat timing reads lower than the top's own sign-off. That
difference was not traced.

Power
-----

=====================================  ==================  ==================
Figure (mW)                            ``xtc_partition``   ``sorrento_xtc``
=====================================  ==================  ==================
Total                                  17.762              79.895
Internal                               14.765              6.327, own
Switching                              2.992               2.518, own
Leakage                                0.005               0.002, own
Clock                                  4.688               3.381, own
Sequential                             11.527              4.631, own
Combinational                          0.602               0.835, own
Macro                                  0.945 (SRAMs)       71.048 (partitions)
=====================================  ==================  ==================

The workload lasts 73,804 ns in both runs.

Other figures
-------------

==================================  =======================  =======================
Figure                              ``xtc_partition``        ``sorrento_xtc``
==================================  =======================  =======================
Die area (um2)                      966,525                  6,690,694
Placed standard cells, no fill      21,124 (288 spares)      6,708 (144 spares)
Hold and delay cells                306                      282
Static IR drop                      0.174%                   0.402%
Global route overflow, first and    0 and 0                  0 and 0
after repair, with timing weights
Router violations                   0                        0
Mutants, all and control            29 of 30, 17 of 20       28 of 30, 14 of 20
==================================  =======================  =======================

The least bus margin is 2.078 ns (the cleaned output of ``u_part3``), and
the strobes keep 2.193 ns. The worst skew across a partition pin is
0.122 ns at the slow corner and 0.116 ns at the fast one (``u_part1``'s
exchange outputs), against 0.15 ns. The partitions' clock pins are reached
at 1.028 to 1.191 ns at the slow corner, early to late. The hand-off
constraints read back alone within 0.05 ps of the sign-off at all 12 level,
mode and corner pairs.

The partition's DRC with the kit's extra rules was also run alone on this
layout, with its own output folder and without the release bars
(``signoff run signoff/xtc_partition.toml --only drc``): 862 rules, of
which 292 in the six extra decks, and no marker.

Not checked
-----------

The GDS files differ from the working build's by their time stamps, and
were not compared otherwise. The flat hold reading of the top's input
registers, noted above, was not traced.
