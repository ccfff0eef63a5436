Release 1.4 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-24 from a
clean clone of commit ``5ea3dcd``, the release commit, with an empty
``build/`` and an empty ``HOME``, on 8 pinned cores with 8 threads,
followed by ``make handoff`` in the same checkout. The run built release
1.0's layout from commit ``77d5688`` for the frozen check of both levels of
release 1.3, synthesized and laid out release 1.3's partition and top from
main, applied the patches of release 1.4, synthesized the patched RTL, made
the metal-only change of the top, ran the sign-off command with its release
bars on the partition, on release 1.3's top and on the changed top, and
then the project's own checks on the changed design. It took 44 minutes,
and the hand-off 4 minutes. Both routed DEFs of release 1.3 are byte for
byte those of release 1.3's release run, and the changed top's DEF is that
of the working build on which the figures were recorded. Its key lines::

    SIGNOFF PASS xtc_partition: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 98 s
    SIGNOFF PASS sorrento_xtc: 32 passed; not applicable: rebuilt, faults
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  slack        45 of 45 items passed, 74 s
    PASS  frozen       6 of 6 items passed, 76 s
    PASS  drc          3 of 3 items passed, 660 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sorrento_xtc_eco1: 32 passed; not applicable: rebuilt, faults
    power_sources: signoff/sorrento_xtc_eco1.toml matches build/eco1/top/6_final.def (VDD 310, VSS 289)
    shift: PASS, exit 0, 10 of 10 chains pass, shifted 11224 cycles of 40 ns in every chain, 2.441 s
    PASS flat timing func slow (and typ, fast, shift slow, typ, fast)
    PASS bus plan: 33 buses
    PASS port skew: 2 sessions, limit 2% of the period
    signoff: xtc_partition sorrento_xtc sorrento_xtc_eco1 power-sources eco-power-sources eco-scan-shift eco-xprop eco-flat eco-route-headroom eco-path passed
    PASS 30 of 30 recorded files match, 0 faults
    release 1.3: the changed top's LEF equals release 1.3's
    PASS xtc_partition: 17 of 17 files read without fault, 51 s of reading
    PASS sorrento_xtc: 17 of 17 files read without fault, 35 s of reading

The last ``PASS sorrento_xtc`` line is the changed top's hand-off folder
(``sorrento_xtc_eco1``), whose views carry the level's name.

Slack by mode and corner
------------------------

Worst slack in ns, setup with recovery and hold with removal, of the
changed top's sign-off. Release 1.3's top gives the same figures to the
last digit.

=====  ======  =====  =====  =====
Mode   Check   slow   typ    fast
=====  ======  =====  =====  =====
func   setup   1.467  2.099  2.443
func   hold    0.174  0.135  0.087
shift  setup   2.187  4.218  5.352
shift  hold    0.174  0.135  0.087
=====  ======  =====  =====  =====

The margins that release 1.4 must keep:

==================================  ===================  ====================  ==========================
Margin                              Bound                Release 1.4           Release 1.3
==================================  ===================  ====================  ==========================
Top func setup, slow                at least 1.138 ns    1.467 ns              1.467 ns
Flat func setup, slow               at least 0.450 ns    0.640 ns              0.640 ns
Hold at the fast corner, top, flat  closes               0.087, 0.087 ns       0.087, 0.036 ns
Shift setup, top and flat, slow     closes               2.187, 1.117 ns       2.187, 1.117 ns
Least bus margin                    5% of the period     2.078 ns              2.078 ns
                                    (0.375 ns)
Skew across partition pins          at most 0.15 ns      0.122 slow, 0.116     0.122 slow, 0.116 fast
                                                         fast
Static IR drop, top                 1% share             0.402%                0.402%
Overflow and router violations      none                 0 and 0               0 and 0
Power, top with its partitions      at most 83.1 mW      79.8958 mW            79.8954 mW
==================================  ===================  ====================  ==========================

Flat hold moved from 0.036 ns because flat timing now reads the top's
hand-off constraints (Flat timing and bus plan on the routed design,
Release 1.4). The changed paths keep 5.819 ns of setup at the slow corner
and 0.331 ns of hold at the fast one (Metal-only change of release 1.4).
The frozen check of the changed top gives 0 cells added, removed, moved
and resized, and 5 nets rerouted, against goals of 0 and at most 5.

The hand-off constraints of all three folders read back alone within
0.05 ps of the sign-off's setup and hold at every mode and corner.

Not checked
-----------

The overflow of the changed top is release 1.3's global route with the
change's wires counted track by track, not a new global route. The
partition's DRC with the extra rules ran within its own sign-off only.
The sign-off's mutant draw fell on none of the changed lines (Surviving
mutants, Release 1.4).
