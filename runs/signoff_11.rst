Release 2.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-24 from a
clean clone of commit ``8e0fa4c`` with an empty ``build/``, on 8 pinned
cores with 8 threads, followed by ``make handoff`` in the same checkout.
The run built release 1.0's layout from commit ``77d5688`` for the frozen
checks against release 1.0, synthesised and laid out both levels of
release 2.0 from main's unchanged sources, applied release 2.1's patches,
synthesised the patched sources, made the change on the routed partition,
wrote the views of both grades, ran the sign-off command with its release
bars on all eight configurations, and then the project's own checks of
both releases at both grades. It took 103 minutes, and the hand-off
8.5 minutes. The routed DEFs of release 2.0's partition and top and
of the changed partition are byte for byte those of the working build on
which ``runs/signoff.csv`` was recorded (commit ``94704df``; the commits
after it change the build's ordering and documents only), and the changed
paths' timing is the same to the last digit. Its key lines::

    SIGNOFF PASS xtc_partition: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_partition_150mhz: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc_150mhz: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_partition_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc_eco2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_partition_150mhz_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc_150mhz_eco2: 32 passed; not applicable: rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s      (each configuration)
    power_sources: signoff/xtc_partition.common.toml matches build/partition/6_final.def (VDD 28, VSS 26)
    power_sources: signoff/xtc_partition.common.toml matches build/eco2/partition/6_final.def (VDD 28, VSS 26)
    power_sources: signoff/sorrento_xtc.common.toml matches build/top/6_final.def (VDD 310, VSS 289)
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11692 cycles of 40 ns in every chain, 1.552 s
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11700 cycles of 40 ns in every chain, 1.800 s   (the change)
    xprop: all runs passed                              (both releases)
    flat-grades: flat-timing-standard bus-plan-standard port-skew-standard flat-timing-fast bus-plan-fast port-skew-fast passed
    eco-flat-grades: flat-timing-standard bus-plan-standard port-skew-standard flat-timing-fast bus-plan-fast port-skew-fast passed
    eco mutants: release 2.0 and all 11 mutants fail a run
    eco power estimate: 0.0541 mW at 133.33 MHz, 0.0609 mW at 150.0 MHz, 60 cells
    eco-route-headroom: 87 gcells of the changed partition over capacity, by 15 tracks at most
    eco-checks: eco-flat-grades eco-scan-shift eco-xprop eco-route-headroom eco-power-sources eco-spare-lists passed
    PASS 48 of 48 recorded files match, 0 faults        (release 2.0 rebuilt, against its release run)
    eco-handoff: the partition's LEF equals build/handoff/xtc_partition/xtc_partition.lef
    PASS xtc_partition: 27 of 27 files read without fault   (each level of both releases)
    PASS fast/sdc_slack.txt: 6 of 6 mode and corner pairs agree within 1 ps   (each level, grade and release)

No configuration has a pending row, and the release bars let none stand
open.

Figures
-------

Setup is at the slow corner in func mode, hold at the fast corner, on run
E2 (the changed partition and release 2.0's top).

===========================  ================  ================
Figure                       7.5 ns            6.666 ns
===========================  ================  ================
Partition setup              0.571 ns          0.374 ns
Top setup                    1.925 ns          1.116 ns
Flat setup (func, slow)      1.235 ns          0.426 ns
Scan shift setup, flat       1.003 ns          1.003 ns
Hold, partition / top        0.082 / 0.093 ns  0.082 / 0.093 ns
Flat hold                    0.093 ns          0.093 ns
Least bus margin (strobes)   2.514 ns          1.705 ns
Skew at partition pins       0.126 ns          0.126 ns
Static IR drop, partition    0.175%            0.197%
Static IR drop, top          0.269%            0.303%
Power, partition             18.546 mW         20.850 mW
Power, top with partitions   82.99 mW          93.27 mW
Partition mutants            96.7%, 90%        96.7%, 90%
Top mutants                  93.3%, 70%        93.3%, 75%
Least changed-path setup     5.029 ns          4.220 ns
Least changed-path hold      0.136 ns          0.136 ns
===========================  ================  ================

The hand-off constraints of every level, mode, corner and grade of both
releases read back alone within 0.05 ps of their configuration's sign-off
run. The sums of release 2.1's hand-off are kept in
``runs/handoff_2.1_sums.txt``, and release 2.0's hand-off, rebuilt from
main in this run, matched the dateless sums of its own release run in all
48 files. The headroom estimate of the changed partition is that of Release
2.1 change of the partition, with its 87 gcells over capacity, which the
detailed route does not confirm.

Not run or not checked
----------------------

* CI ran ``.ci/run`` on a clean clone of commit ``8e0fa4c`` in 13.4
  minutes, beside this run (CI from a clean checkout).
* The sign-off command was not run on the top's seeds 2 to 4.
* Metal fill is not added, and DRC does not check density.
