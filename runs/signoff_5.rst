Release 1.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-23 from a
clean checkout of commit ``77d5688``, the release commit, with an empty
``build/``, on 8 pinned cores with 8 threads, followed by ``make
handoff`` in the same checkout. The run synthesized both levels, laid them
out to GDS, ran the sign-off command with its release bars on the
partition and then on the top, and then the project's own checks. It
took 25 minutes, and the hand-off 30 s. The layout is
that of run R6 (flow of commit ``79ad087``), and ``77d5688`` adds only
documents, the recorded figures and the make variable that passes
``--release``. Its key lines::

    PASS  slack        39 of 39 items passed, 80 s
    PASS  lvs          11 of 11 items passed, 270 s
    PASS  drc          3 of 3 items passed, 335 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  slack        45 of 45 items passed, 78 s
    PASS  routing      6 of 6 items passed, 85 s
    PASS  ir           2 of 2 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 473 s
    PASS  drc          3 of 3 items passed, 548 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sorrento_xtc: 31 passed; not applicable: frozen, rebuilt, faults
    rules: PASS, scan rules: 16 passed, 0 failed
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11212 cycles of 40 ns in every chain
    PASS flat timing func slow (and typ, fast, shift slow, typ, fast)
    PASS bus plan: 33 buses
    PASS port skew: 2 sessions, limit 2% of the period
    signoff: xtc_partition sorrento_xtc power-sources scan-shift xprop flat-timing bus-plan port-skew passed
    PASS xtc_partition: 12 of 12 files read without fault, 13 s of reading
    PASS sorrento_xtc: 12 of 12 files read without fault, 11 s of reading

Slack by mode and corner
------------------------

Worst slack in ns. The partition is timed alone, the top with the
partition's views, and flat timing reads both netlists with the
sign-off's extraction and cell library.

=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
Level      Mode   Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========
partition  func   0.450        0.999        1.271        0.368        0.206        0.101
partition  shift  3.164        3.856        4.225        0.368        0.206        0.101
top        func   1.138        1.924        2.362        0.377        0.205        0.104
top        shift  2.474        4.523        5.588        0.377        0.205        0.104
flat       func   0.450        1.933        2.365        0.339        0.196        0.110
flat       shift  1.960        4.160        5.388        0.339        0.196        0.110
=========  =====  ===========  ===========  ===========  ===========  ===========  ===========

The partition's worst setup path in func is the lag-slot path of the
timing agreement (``u_active.slot_enable[9]`` into
``g_replica[1].u_replica.replica[13]``), and flat timing gives the same
path the same 0.450 ns in each copy. The top's worst setup path runs from
``corr_valid`` through the framing logic into ``smp_apply`` (doc/plan.rst,
Bus routes).

Other figures
-------------

=================================  ==============================  ==============================
Figure                             ``xtc_partition``               ``sorrento_xtc``
=================================  ==============================  ==============================
Verdict, with --release            PASS, nothing pending           PASS, nothing pending
Global route overflow, first and   4 and 4                         0 and 0
after repair
Router violations                  0                               0
Die area                           966,525 um2 (goal 966,600)      6,690,694 um2 (goal 6,691,000)
Static IR drop                     0.186%                          0.375%
Power                              20.29 mW                        89.63 mW with the partitions
Mutants, all and control           96.7% and 90%                   96.7% and 75%
Coverage, lines and branches       100% and 99.0%                  100% and 99.4%
=================================  ==============================  ==============================

Flat timing and the project's checks: all 33 buses keep their margin, the
least 2.059 ns (strobes, against 0.375 ns); the skew across the
partitions' pins is at most 0.096 ns at the slow corner and 0.045 ns at
the fast one (0.15 ns limit); every chain shifts intact, and the feed
points and the four-state check pass.

Moved since the previous sign-off
---------------------------------

Against the sign-off from a clean checkout of ``c97566b``:

===================================  =================  =================  ==========================================
Figure                               ``c97566b``        Release            Cause
===================================  =================  =================  ==========================================
Top global route overflow            319, 361           0, 0               diodes beside their pins, ring by the
                                                                           north strip, one via column, shares
Router violations, top               2 (outline)        0                  strobe pins 0.21 um off the notch edge
Flat setup, func slow                0.249              0.450              one extraction and one cell library
                                                                           for every cross-level figure
Partition setup, func slow           0.435              0.450              partition laid out again for its new
                                                                           ``clk`` edge
Top setup, func slow                 0.558              1.138              the top's 0.5 ns repair margin
Top hold, fast                       0.068              0.104              new layout
Top static IR drop                   0.088%             0.375%             grid vias under the TopMetal1 pairs
                                                                           cut to one column
Least bus margin                     1.524 (strobes)    2.059 (strobes)    new layout
Skew across partition pins, slow     0.136              0.096              clock alignment at each port register's
                                                                           own latency
Top cells, synthesized               3,421              3,413              top synthesized against the new views
===================================  =================  =================  ==========================================

Not checked
-----------

The kit's extra DRC rules and metal density are not run by the sign-off
at this size. The hand-off views were read around one instance of each
level, not in a chip.
