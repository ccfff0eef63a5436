Release 3.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-25 from a
clean clone of commit ``3aca96b`` with an empty ``build/`` and an empty
``HOME``, on 7 pinned cores (8 to 14) with 8 threads, followed by ``make
handoff`` in the same checkout. The run built release 1.0's layout from
commit ``77d5688`` for the frozen checks, synthesised and laid out both
levels of release 3.0 from RTL, wrote the views of both grades, ran the
sign-off command with its release bars on the four configurations, and
then the project's own checks at both grades. It took 57 minutes, and the
hand-off 2.4 minutes. The routed DEFs of both levels are byte for byte
those of run R13, on which ``runs/signoff.csv`` was recorded, and the
hand-off equals R13's with its dates left out (48 of 48 files). Its key
lines::

    SIGNOFF PASS xtc_partition: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_partition_150mhz: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc_150mhz: 32 passed; not applicable: rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s      (each configuration)
    power_sources: signoff/xtc_partition.common.toml matches build/partition/6_final.def (VDD 28, VSS 26)
    power_sources: signoff/sorrento_xtc.common.toml matches build/top/6_final.def (VDD 310, VSS 289)
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11732 cycles of 40 ns in every chain, 1.959 s
    xprop: all runs passed
    flat-grades: flat-timing-standard bus-plan-standard port-skew-standard flat-timing-fast bus-plan-fast port-skew-fast passed
    route_headroom: xtc_partition, 143 x 129 gcells, layers Metal1 Metal2 Metal3 Metal4 Metal5, 1 overflow entries checked against the dump
    clip mutants: main's RTL passes all 24 runs and each of the 24 mutants fails one
    clip power estimate: 230 cells (10 registers), +0.0454 mW at 133.33 MHz; partition 18.552 mW of 18.750, 20.857 mW of 21.090 at 150.0 MHz
    spare-lists-check: xtc_partition has its 288 spares free
    spare-lists-check: sorrento_xtc has its 144 spares free
    PASS xtc_partition: 27 of 27 files read without fault   (each level)
    PASS fast/sdc_slack.txt: 6 of 6 mode and corner pairs agree within 1 ps   (each level and grade)
    lef_compare: PASS
    handoff-sums: 48 files written to runs/handoff_3.0_sums.txt

No configuration has a pending row, and the release bars let none stand
open. The hand-off constraints of every level, mode, corner and grade read
back alone within 0.05 ps of their configuration's sign-off run. The sums
of the hand-off are kept in ``runs/handoff_3.0_sums.txt`` and, with dates
left out, in ``runs/handoff_3.0_dateless_sums.txt``.

Figures
-------

Setup is the worst of the func mode's groups at the slow corner, hold the
fast corner, on run R13.

===========================  ================  ================
Figure                       7.5 ns            6.666 ns
===========================  ================  ================
Partition setup              0.580 ns          0.336 ns
Top setup                    1.761 ns          1.084 ns
Flat setup (func, slow)      1.168 ns          0.359 ns
Scan shift setup, flat       1.017 ns          1.017 ns
Hold, partition / top        0.085 / 0.083 ns  0.085 / 0.083 ns
Flat hold                    0.083 ns          0.083 ns
Least bus margin             2.413 ns          1.604 ns
Skew at partition pins       0.121 ns          0.121 ns
Static IR drop, partition    0.176%            0.198%
Static IR drop, top          0.354%            0.398%
Power, partition             18.634 mW         20.949 mW
Power, top with partitions   83.19 mW          93.50 mW
Partition mutants            96.7%, 90%        96.7%, 90%
Top mutants                  93.3%, 70%        93.3%, 75%
Least flag-path setup        2.061 ns          1.252 ns
Least flag-path hold         0.177 ns          0.177 ns
===========================  ================  ================

Against the bars of release 3.0, the top's setup at 7.5 ns misses by
0.064 ns (bar 1.825 ns): the maximum delay of 7.5 ns from ``ring_rst_n``
into ``u_part3`` sets it, through the partition view's setup arc for that
pin (README, Open items). Every other margin holds. The partition's global
route keeps one track of overflow on one gcell edge, which the routing
headroom report lists and the router's detailed route does not show.

Not run
-------

The stricter antenna deck and metal fill were not run, as in earlier
releases.
