Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-23 from a
clean clone of commit ``66eceb2``, the release commit, with an empty
``build/`` and an empty ``HOME``, on 8 pinned cores with 8 threads,
followed by ``make handoff`` in the same checkout. The run built release
1.0's layout from commit ``77d5688`` for the frozen check, synthesized both
levels, laid them out to GDS, ran the sign-off command with its release
bars on the partition and then on the top, and then the project's own
checks. It took 35 minutes, and the hand-off 3.3 minutes. Its layouts are
those of run R7: both final DEFs, and the routing headroom report, are the
same byte for byte as those of the working build that the figures of
``66eceb2`` were recorded on. Its key lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 73 s
    PASS  frozen       4 of 4 items passed, 118 s
    PASS  lvs          11 of 11 items passed, 332 s
    PASS  drc          3 of 3 items passed, 411 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_partition: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 71 s
    PASS  slack        45 of 45 items passed, 77 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sorrento_xtc: 32 passed; not applicable: rebuilt, faults
    rules: PASS, scan rules: 18 passed, 0 failed
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11212 cycles of 40 ns in every chain, 1.614 s
    PASS flat timing func slow (and typ, fast, shift slow, typ, fast)
    PASS bus plan: 33 buses
    PASS port skew: 2 sessions, limit 2% of the period
    signoff: xtc_partition sorrento_xtc power-sources scan-shift xprop flat-timing bus-plan port-skew route-headroom passed
    PASS xtc_partition: 17 of 17 files read without fault, 54 s of reading
    PASS sorrento_xtc: 17 of 17 files read without fault, 41 s of reading

Slack by mode and corner
------------------------

Worst slack in ns, as the sign-off's figures give it (setup counts
recovery, and hold counts removal). The partition is timed alone, the top
with the partition's views, and flat timing reads both netlists with the
sign-off's extraction and cell library.

=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
Level      Mode   Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
partition  func   0.355        0.984        1.266        0.399        0.222        0.093
partition  shift  2.941        3.726        4.146        0.399        0.222        0.093
top        func   0.198        1.331        1.966        0.386        0.224        0.121
top        shift  0.483        3.093        4.499        0.386        0.224        0.121
flat       func   0.226        1.337        1.958        0.386        0.224        0.121
flat       shift  0.483        3.093        4.499        0.386        0.224        0.121
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========

The partition's worst setup path in func runs from ``u_cancel_high.acc[9]``
into ``u_cancel_high.cleaned[2]``, and flat timing gives the same path
0.355 ns in all four copies (0.35511 to 0.35513 ns against the
partition's 0.35502 ns). The top's worst setup path runs from
``corr_valid`` into the input register of ``smp_data[92]``, and its worst
shift path is the reset from ``rst_n`` to ``u_output_regs.det_data[14]``
(Spare cells and the routing of release 1.1).

Hand-off constraints
--------------------

Each level's plain SDC files, one for each mode and corner, were read back
alone with the hand-off netlist, SPEF and Liberty. Their worst setup and
hold slack differ from the sign-off's by at most 0.05 ps at all 12 pairs
(``sdc_slack.txt``), and recovery and removal by at most 0.05 ps.

=============  =====  ======  ===============  ===========  ==============  ===========
Level          Mode   Corner  Setup, sign-off  Read back    Hold, sign-off  Read back
=============  =====  ======  ===============  ===========  ==============  ===========
xtc_partition  func   slow    0.35502          0.35502      0.39887         0.39887
xtc_partition  func   typ     0.98413          0.98413      0.22176         0.22176
xtc_partition  func   fast    1.26550          1.26552      0.09287         0.09287
xtc_partition  shift  slow    3.02480          3.02476      0.39889         0.39889
xtc_partition  shift  typ     3.79890          3.79895      0.22176         0.22176
xtc_partition  shift  fast    4.24260          4.24263      0.09287         0.09287
sorrento_xtc   func   slow    0.19847          0.19847      0.38560         0.38560
sorrento_xtc   func   typ     1.33140          1.33139      0.22431         0.22431
sorrento_xtc   func   fast    1.96610          1.96609      0.12131         0.12131
sorrento_xtc   shift  slow    2.50240          2.50242      0.38563         0.38563
sorrento_xtc   shift  typ     4.48040          4.48036      0.22428         0.22428
sorrento_xtc   shift  fast    5.59600          5.59601      0.12132         0.12132
=============  =====  ======  ===============  ===========  ==============  ===========

Setup here is the worse of the sign-off's setup and output setup items,
and hold the worse of hold and output hold, without recovery and removal,
which are compared apart.

Other figures
-------------

=================================  ==============================  ==============================
Figure                             ``xtc_partition``               ``sorrento_xtc``
=================================  ==============================  ==============================
Verdict, with --release            PASS, nothing pending           PASS, nothing pending
Frozen against release 1.0         ports, pins, pin order,         ports, pins, pin order,
                                   outline unchanged               outline unchanged
Global route overflow, first and   0 and 0                         0 and 0
after repair
Router violations                  0                               0
Spare cells                        288 in 12 groups, 1.27% of      144 in 12 groups, 2.10% of
                                   22,721 placed                   6,866 placed
Die area                           966,525 um2 (goal 966,600)      6,690,694 um2 (goal 6,691,000)
Static IR drop                     0.179%                          0.272%
Power                              20.44 mW                        90.77 mW with the partitions
Mutants, all and control           96.7% and 90%                   96.7% and 75%
Coverage, lines and branches       100% and 99.0%                  100% and 99.4%
=================================  ==============================  ==============================

All 33 buses keep their 5% of the period, the least the strobes with
1.671 ns. The skew across the partitions' pins is at most 0.112 ns at the
slow corner and 0.068 ns at the fast one, against 0.15 ns.

The fewest free tracks of the top's global route along each channel,
summed across its width at its tightest place, are 23 in c01, 57 in c12,
18 in c23, 102 in the west strip, 103 in the south strip, 85 in the north
strip and 227 in the east strip (Sorrento-XTC integration notes, Spare
cells).

Not run
-------

The sign-off does not check metal density, and it ran the kit's extra
DRC rules on the top but not on the partition ("the kit's extra rules
were not run: this is a release of over 10,000 cells"), as in release
1.0. The layout pictures were not
made in this run; those in doc/images are of the same layout, made by
``make route`` in the working build.
