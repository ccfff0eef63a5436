Final sign-off from a clean checkout
====================================

``make signoff`` was run on 2026-12-23 from a clean checkout of commit
``c97566b`` (RTL of ``3db7102``, the bench with the cut-commit and reset
checks, the skew check and the clock alignment stage), with an empty
``build/`` and an empty HOME, on 8 pinned cores with 8 threads. It
synthesized both levels, laid them out to GDS, ran the whole sign-off of
the partition and then of the top, and then the project's own checks. It
took 35 minutes, and every part passed. The commits after ``c97566b``
change documents only. Its key lines::

    PASS  slack        39 of 39 items passed, 71 s
    PASS  lvs          11 of 11 items passed, 288 s
    PASS  ir           2 of 2 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 459 s
    PASS  drc          3 of 3 items passed, 652 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  slack        45 of 45 items passed, 64 s
    PASS  ir           2 of 2 items passed, 267 s
    PASS  lvs          10 of 10 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 503 s
    PASS  drc          3 of 3 items passed, 728 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sorrento_xtc: 31 passed; not applicable: frozen, rebuilt, faults
    PASS flat timing func slow
    PASS flat timing func fast
    PASS flat timing shift slow
    PASS flat timing shift fast
    PASS bus plan: 33 buses
    PASS port skew: 2 sessions, limit 2% of the period
    signoff: xtc_partition sorrento_xtc power-sources scan-shift xprop flat-timing bus-plan port-skew passed

Slack by mode and corner
------------------------

Worst slack in ns. The partition is timed alone, the top with the
partition's views, and flat timing reads both netlists with their
extracted parasitics.

=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
Level      Mode   Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
partition  func   0.435        0.962        1.252        0.348        0.187        0.087
partition  shift  2.930        3.704        4.128        0.348        0.187        0.087
top        func   0.558        1.595        2.189        0.278        0.152        0.068
top        shift  1.569        3.875        5.119        0.278        0.152        0.068
flat       func   0.249                     2.071        0.196                     0.054
flat       shift  1.682                     5.072        0.196                     0.054
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========

The partition's worst setup path in func is a sample input
(``smp_data[19]`` into its port register) and its worst hold a sample
input at the fast corner. The top's worst setup path runs from
``corr_valid`` into ``u_shot_ctrl.adapt_armed``, and its worst hold is a
ring input at the fast corner.

Other figures
-------------

=====================================  =========================  =========================
Figure                                 Partition                  Top
=====================================  =========================  =========================
Static IR drop (share)                 VDD 0.169%, VSS 0.191%     VDD 0.079%, VSS 0.088%
                                       (2%)                       (1%)
Power, workload, typical corner        20.16 mW                   88.93 mW, of which the
                                                                  partitions 80.66 mW
Mutants, all and control               96.7% and 90%              96.7% and 75%
Coverage, lines and branches           100% and 99.0%             100% and 99.4%
Synthesized cells                      17,994                     3,421 (73,717 with the
                                                                  four partitions)
Outline and utilization                1035.20 x 933.66 um,       3352.32 x 1995.84 um L,
                                       51.9% synthesized          5.58 mm2
Router violations, DRC, LVS            0, clean, clean            0, clean, clean
=====================================  =========================  =========================

The IR drop is fed at the ends of the partition's straps and at the
landings of the assumed chip grid on the top's pins (Sorrento-XTC
integration notes, Supplies). The top's figure includes the partitions'
own currents, taken from the partition's run.

Not covered
-----------

The sign-off's own notes stand: power is from a run without cell delays,
so glitch power is left out, and DRC did not check density. The partition
is a black box in the top's LVS and DRC and was checked in its own run.
Metal fill is not added. The surviving mutants are traced in Surviving
mutants. The skew across the partitions' pins is at most 0.136 ns at the
slow corner and 0.076 ns at the fast one, and all 33 buses keep at least
1.524 ns (the strobes).
