Partition sign-off, first whole run
===================================

``signoff run signoff/xtc_partition.toml --record`` was run on 2026-12-23
on the routed partition of commit ``d3a291d`` (RTL of ``687556c``,
``NUM_LAGS`` = 6), 8 threads, 7 min 39 s. It gave SIGNOFF PASS with 28
checks passed, the figures written to runs/signoff.csv.

::

    PASS  structure    6 of 6 items passed, 14 s
    PASS  crossings    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  slack        39 of 39 items passed, 58 s
    PASS  clocks       16 of 16 items passed, 92 s
    PASS  power        4 of 4 items passed, 145 s
    PASS  lvs          11 of 11 items passed, 217 s
    PASS  ir           2 of 2 items passed, 266 s
    PASS  gatesim      24 of 24 items passed, 271 s
    PASS  rtl          7 of 7 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 359 s
    PASS  drc          3 of 3 items passed, 456 s
    SIGNOFF PASS xtc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, worst of modes, corners   0.714 ns
Hold slack, worst of modes, corners    0.090 ns
Static IR drop                         VDD 0.054%, VSS 0.065% (limit 2%), fed
                                       over the TopMetal1 supply pins
Power, workload, typical corner        19.99 mW (clock 4.84 mW)
Cell area                              356,513 um2 of a 954,786 um2 outline
=====================================  ==========================================

The IR figure has the partition's supply pins as ideal sources, which is
where the top's grid feeds it; the top's own share is judged at the top.

Flat timing of the first routed design across both levels then found the
partition's functional scan budgets (3.0 ns) and the minimum delay of the
exchange inputs (0.0 ns) missed in some positions (Flat timing across the
levels, in the bus plan). The budgets were changed (doc/budgets.rst), so
this run is superseded by the next one.
