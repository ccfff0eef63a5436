Release 1.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-23 from a
clean clone of commit ``80e2890``, the release commit, with an empty
``build/`` and an empty ``HOME``, on 8 pinned cores with 8 threads,
followed by ``make handoff`` in the same checkout. The run built release
1.0's layout from commit ``77d5688`` for the frozen check, synthesized both
levels, laid them out to GDS, ran the sign-off command with its release
bars on the partition and then on the top, and then the project's own
checks. It took 33 minutes, and the hand-off 3.1 minutes. Its
layouts are those of run R8 (run M11 of the margin recovery): both final
DEFs, the bus plan, the skew report and the routing headroom report are
the same byte for byte as those of the working build that the figures of
``80e2890`` were recorded on. Its key lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 69 s
    PASS  frozen       4 of 4 items passed, 103 s
    PASS  lvs          11 of 11 items passed, 300 s
    PASS  drc          3 of 3 items passed, 362 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_partition: 31 passed; not applicable: rebuilt, levels, faults
    PASS  slack        45 of 45 items passed, 59 s
    PASS  frozen       4 of 4 items passed, 80 s
    PASS  drc          3 of 3 items passed, 657 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sorrento_xtc: 32 passed; not applicable: rebuilt, faults
    rules: PASS, scan rules: 18 passed, 0 failed
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11212 cycles of 40 ns in every chain, 1.838 s
    PASS flat timing func slow (and typ, fast, shift slow, typ, fast)
    PASS bus plan: 33 buses
    PASS port skew: 2 sessions, limit 2% of the period
    signoff: xtc_partition sorrento_xtc power-sources scan-shift xprop flat-timing bus-plan port-skew route-headroom passed
    PASS xtc_partition: 17 of 17 files read without fault, 47 s of reading
    PASS sorrento_xtc: 17 of 17 files read without fault, 37 s of reading

Slack by mode and corner
------------------------

Worst slack in ns, as the sign-off's figures give it (setup counts
recovery, and hold counts removal). The partition is timed alone, the top
with the partition's views, and flat timing reads both netlists with the
sign-off's extraction and cell library.

=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
Level      Mode   Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
partition  func   0.524        1.003        1.274        0.382        0.212        0.086
partition  shift  0.226        2.065        3.140        0.382        0.212        0.086
top        func   1.237        2.001        2.412        0.215        0.134        0.079
top        shift  1.715        3.929        5.065        0.215        0.134        0.079
flat       func   0.543        1.980        2.400        0.250        0.150        0.090
flat       shift  0.931        3.469        4.939        0.250        0.150        0.090
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========

The partition's worst setup path in func is the port input ``smp_data[16]``
into ``u_ports.smp_data_q[16]``, against the budget's input delay of
5.5 ns, with a hold buffer that the budget's early arrival asks for. Flat
timing has no such budget, and its worst path is the partition's
``g_replica[1].u_replica.replica[13]`` in ``u_part3`` at 0.543 ns, which
the partition's own analysis gives 0.5426 ns. The top's worst setup path
runs from ``corr_valid`` into the input registers in the west strip. In
shift the partition's worst is its reset bypass from ``rst_n`` against
the 5.0 ns bound at its pins, and the flat worst the same bypass from the
top's ``rst_n`` port into ``u_part3``. The top's worst hold path at the
fast corner is ``corr_data[66]`` into its input register (0.079 ns), and
flat timing's worst is ``corr_data[81]`` into its own (0.090 ns). The
0.011 ns between them was not traced.

Other figures
-------------

==================================  =======================  =======================
Figure                              ``xtc_partition``        ``sorrento_xtc``
==================================  =======================  =======================
Die area (um2)                      966,525                  6,690,694
Placed standard cells, no fill      21,619 (288 spares)      6,582 (144 spares)
Hold and delay cells                265                      200
Power (mW)                          20.62                    92.35, partitions in
Static IR drop                      0.206%                   0.325%
Global route overflow, first and    0 and 0                  0 and 0
after repair, with timing weights
Router violations                   0                        0
==================================  =======================  =======================

The least bus margin is 1.997 ns (``strobe_shot``), and every other bus
keeps 2.211 ns or more. The worst skew across a partition pin is 0.136 ns
at the slow corner (``u_part2``'s neighbour inputs) and 0.061 ns at the
fast corner, against 0.15 ns. The partitions' clock pins are reached at
1.218 to 1.417 ns at the slow corner, early to late.

Not checked
-----------

The GDS files differ from the working build's by their time stamps, and
were not compared otherwise. The hold path difference between the top and
flat timing, noted above, was not traced.
