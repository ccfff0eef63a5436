Top sign-off, first whole run
=============================

``signoff run signoff/sorrento_xtc.toml --record`` was run on 2026-12-23 on
the routed top of commit ``82afe8c`` with the partition of the run in
Partition sign-off after the budget change (the same build), 12 threads,
about 12 minutes. It gave SIGNOFF PASS with 30 checks passed, the check
levels among them, and wrote its figures to runs/signoff.csv.

::

    PASS  crossings    11 of 11 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 15 s
    PASS  gatesim      24 of 24 items passed, 52 s
    PASS  power        4 of 4 items passed, 63 s
    PASS  ir           2 of 2 items passed, 101 s
    PASS  routing      6 of 6 items passed, 185 s
    PASS  lvs          10 of 10 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 295 s
    PASS  drc          3 of 3 items passed, 624 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sorrento_xtc: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, worst of modes, corners   0.911 ns (top's own paths)
Hold slack, worst of modes, corners    0.085 ns
Static IR drop, top share              VDD 0.090%, VSS 0.075% (limit 1%)
Power, workload, typical corner        88.85 mW, partitions included
Synthesized cells                      3,363
=====================================  ==========================================

The IR drop is fed over the top's whole TopMetal1 grid, since the
configuration names no chip-grid feed points; the integration notes give
the assumed TopMetal2 pitch. This run and the partition's were made in the
working build, not as one ``make signoff`` from a clean checkout, which has
not been run.
