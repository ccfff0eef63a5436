Release 2.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-24 from a
clean clone of commit ``10a32d5``, the commit whose figures
``runs/signoff.csv`` records, with an empty ``build/``, on 8 pinned cores
with 8 threads, followed by ``make handoff`` in the same checkout. The run
built release 1.0's layout from commit ``77d5688`` for the frozen check,
synthesized and laid out both levels at the fast grade, wrote the
partition's views of both grades, ran the sign-off command with its
release bars on all four configurations, and then the project's own
checks at both grades. It took 49 minutes, and the hand-off 5 minutes.
Both routed DEFs are byte for byte those of the working build of run R10
on which the figures were recorded. Its key lines::

    SIGNOFF PASS xtc_partition: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xtc_partition_150mhz: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sorrento_xtc_150mhz: 32 passed; not applicable: rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s      (each configuration)
    power_sources: signoff/xtc_partition.common.toml matches build/partition/6_final.def (VDD 28, VSS 26)
    power_sources: signoff/sorrento_xtc.common.toml matches build/top/6_final.def (VDD 310, VSS 289)
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11692 cycles of 40 ns in every chain, 1.811 s
    xprop: all runs passed
    PASS bus plan: 33 buses                            (each grade)
    PASS port skew: 2 sessions at the standard grade, limit 2% of the period (0.150 ns on clk)
    PASS port skew: 2 sessions at the fast grade, limit 2% of the period (0.133 ns on clk)
    flat-grades: flat-timing-standard bus-plan-standard port-skew-standard flat-timing-fast bus-plan-fast port-skew-fast passed
    signoff: xtc_partition sorrento_xtc xtc_partition_150mhz sorrento_xtc_150mhz power-sources scan-shift xprop flat-grades route-headroom passed
    PASS sorrento_xtc: 27 of 27 files read without fault
    PASS fast/sdc_slack.txt: 6 of 6 mode and corner pairs agree within 1 ps   (each level and grade)

No configuration has a pending row, and the release bars let none stand
open.

Figures
-------

Setup is at the slow corner in func mode, hold at the fast corner. The
standard grade's figures are those of ``xtc_partition`` and
``sorrento_xtc``, the fast grade's those of ``xtc_partition_150mhz`` and
``sorrento_xtc_150mhz``, on the same layout.

===========================  ================  ================
Figure                       7.5 ns            6.666 ns
===========================  ================  ================
Partition setup              0.572 ns          0.375 ns
Top setup                    1.925 ns          1.116 ns
Flat setup (func, slow)      1.235 ns          0.426 ns
Scan shift setup, flat       1.014 ns          1.014 ns
Hold, partition / top        0.081 / 0.093 ns  0.081 / 0.093 ns
Flat hold                    0.093 ns          0.093 ns
Least bus margin (strobes)   2.514 ns          1.705 ns
Skew at partition pins       0.126 ns          0.126 ns
Static IR drop, partition    0.175%            0.197%
Static IR drop, top          0.269%            0.303%
Power, partition             18.493 mW         20.791 mW
Power, top with partitions   82.78 mW          93.03 mW
Partition mutants            96.7%, 90%        96.7%, 90%
Top mutants                  93.3%, 70%        93.3%, 75%
===========================  ================  ================

The hand-off constraints of every level, mode, corner and grade read back
alone within 0.05 ps of their configuration's sign-off run. The hand-off's
SHA-256 sums are kept in ``runs/handoff_2.0_sums.txt``.

Not run or not checked
----------------------

* CI ran ``.ci/run`` on a clean clone of commit ``04211cf`` in 11 minutes,
  with the lock of all four configurations, the standard ones' lock,
  design, bench, mutant and coverage checks, the fast ones' lock, design
  and bench checks and the partition's layout through global placement at
  the fast grade. The later commits before ``10a32d5`` change only records.
* Every figure of the layout's top at seeds 2 to 4 is at global route only
  (Tracks across c12 and c23).
* Metal fill is not added, and DRC does not check density.
