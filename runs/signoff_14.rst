Release 3.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-25 from a
clean clone of commit ``4463265`` with an empty ``build/`` and an empty
``HOME``, on 8 pinned cores (0 to 7) with 8 threads, followed by ``make
handoff`` in the same checkout. The run built release 1.0's layout from
commit ``77d5688`` for the frozen checks, synthesised and laid out both
levels of release 3.2 from RTL, wrote the views of both grades, ran the
sign-off command with its release bars on the four configurations, and
then the project's own checks at both grades. It took 41.7 minutes
(2,499 s), and the hand-off 1.9 minutes. The routed DEFs of both levels
are byte for byte those of run R18, on which ``runs/signoff.csv`` was
recorded. Its key lines::

    SIGNOFF PASS xtc_partition: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_partition_150mhz: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc_150mhz: 32 passed; not applicable: rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s      (each configuration)
    power_sources: signoff/xtc_partition.common.toml matches build/partition/6_final.def (VDD 28, VSS 26)
    power_sources: signoff/sorrento_xtc.common.toml matches build/top/6_final.def (VDD 310, VSS 289)
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11740 cycles of 40 ns in every chain, 1.095 s
    xprop: all runs passed
    flat-grades: flat-timing-standard bus-plan-standard port-skew-standard flat-timing-fast bus-plan-fast port-skew-fast passed
    route_headroom: xtc_partition, 143 x 129 gcells, layers Metal1 Metal2 Metal3 Metal4 Metal5, 0 overflow entries checked against the dump
    route_headroom: sorrento_xtc, 465 x 277 gcells, layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1, 0 overflow entries checked against the dump
    clip mutants: main's RTL passes all 24 runs and each of the 24 mutants fails one
    clip power estimate: 232 cells (10 registers), +0.0456 mW at 133.33 MHz; partition 18.553 mW of 18.750, 20.857 mW of 21.090 at 150.0 MHz
    spare-lists-check: xtc_partition has its 288 spares free
    spare-lists-check: sorrento_xtc has its 144 spares free
    PASS xtc_partition: 27 of 27 files read without fault   (each level)
    PASS fast/sdc_slack.txt   (each level and grade)
    lef_compare: PASS
    handoff-sums: 48 files written to runs/handoff_3.2_sums.txt

No configuration has a pending row, and the release bars let none stand
open. The hand-off constraints of every level, mode, corner and grade read
back alone within 0.05 ps of their configuration's sign-off run. The
abstract's bytes differ from release 2.0's only in the antenna figures of
84 of its 169 pins. The sums of the hand-off are kept in
``runs/handoff_3.2_sums.txt`` and, with dates left out, in
``runs/handoff_3.2_dateless_sums.txt``. The hand-off of run R18, made in
the working checkout from the same layouts, matches the second file in all
48 files.

``runs/signoff.csv`` had been recorded before the clone, on the same
layouts: the partition's configurations in full runs with ``--record``,
each SIGNOFF PASS, and the top's in runs of the checks that carry the
recorded figures (placement, routing, slack, power, constraints and
exceptions), since the sign-off refuses to record in a release run.

The main figures of the run:

====================================  ====================  ====================
Figure                                7.5 ns                6.666 ns
====================================  ====================  ====================
Partition setup (func, shift)         0.594, 0.564          0.397, 0.564
Top setup (func, shift)               2.063, 2.431          1.254, 2.431
Hold, partition and top               0.068, 0.098          0.068, 0.098
Partition power                       18.603 mW             20.913 mW
Top with partitions, power            83.199 mW             93.505 mW
Static IR drop, partition / top       0.178% / 0.307%       0.200% / 0.346%
Mutants, partition (all, control)     96.7%, 90%            96.7%, 90%
Mutants, top (all, control)           93.3%, 70%            93.3%, 75%
Coverage, partition                   100%, 99.0%           100%, 99.0%
Coverage, top                         100%, 99.5%           100%, 99.5%
====================================  ====================  ====================
