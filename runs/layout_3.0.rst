Release 3.0 layout
==================

Release 3.0 keeps a bin out of P and E when its own sample or a neighbour
sample that an enabled slot of either of its channel's pairs reads is at
full scale (Sorrento-XTC specification, Zone statistics). Both levels were
built again from RTL with release 2.0's floorplans, pins, grids and flow
settings, closed at 6.666 ns and signed off at both grades. Three runs
decided the layout: R11 with the flow as it stood, R12 with the clock
tree's cells named, and R13 with up to three buffers at each partition
clock pin at the top. All ran with 8 threads.

Synthesis (S3)
--------------

The detect on each of the 24 slots, the four pair flags, the channel ORs
and their delay add 223 cells and 8 registers to the partition against
release 2.1's synthesis:

===============  =======  =========  ============  ===========================
Release          Cells    Registers  Area (um2)    Estimate at 6.67 ns
===============  =======  =========  ============  ===========================
2.0              16,986   3,048      455,424.9     met by 0.02 ns
2.1 (patched)    17,098   3,050      456,947.6     met by 0.06 ns
3.0              17,321   3,058      459,191.2     met by 0.12 ns
===============  =======  =========  ============  ===========================

Of the 223, 220 are the detects and ORs that feed only the new flags (76
nand4, 76 nor4, 26 nor3, 14 and2, 12 a21oi and 16 others), which
``make clip-power-estimate`` finds as the flags' exclusive fan-in. The
partition stays at 17,318 of the 36,000 cells planned by the sign-off's
count.

First layout (R11)
------------------

With the flow of release 2.1 unchanged, the partition's tree builder kept
to buffers alone (CTS-0934: "the tree keeps to the families of
sg13g2_buf_1"), where release 2.0's tree on the same settings had mixed
buffers and inverters. Its insertion delay rose from 1.13 to 1.21 ns to
1.30 to 1.37 ns, and its port registers came to 1.22 to 1.28 ns at the
slow corner against 1.10 to 1.17 ns. The sign-off on R11 then gave:

* partition power 18.752 mW at 133.33 MHz, against 18.75 mW;
* port skew of 0.146 ns at 6.666 ns across ``u_part1`` and ``u_part2``,
  over the 0.133 ns limit, at every one of the top's four seeds (Top seeds
  of release 3.0, in runs/);
* top func setup 0.888 ns at 6.666 ns against the bar of 1.016 ns, on the
  paths from ``corr_valid`` into ``u_input_regs``, whose port buffer hold
  repair had turned into a delay cell.

The partition's power by component, from the sign-off's table of
instances, in mW at 133.33 MHz:

=====================  ===================  ==========  ==========
Component              Release 2.1 (E2)     R11         R12
=====================  ===================  ==========  ==========
Clock network          4.792                4.950       4.837
Registers              12.219               12.272      12.269
Logic and buffers      0.572                0.585       0.582
SRAMs                  0.945                0.945       0.945
Spare cells            0.017                0.000       0.000
Total                  18.546               18.752      18.634
=====================  ===================  ==========  ==========

The clock network carried the whole excess: 14 buf_16 and 61 buf_8 in the
trunk and 256 buf_4 at the leaves, where release 2.0's tree had 10, 36 and
234 and some 290 inverters.

Named tree cells (R12)
----------------------

``cts_options`` now names the kit's buffers and inverters, buf_1 to buf_16
and inv_1 to inv_16, the cells that the builder had picked unasked up to
release 2.1. The partition's tree came out with 16 buf_16, 60 buf_8, 240
buf_4 and 278 inverters, an insertion delay of 1.08 to 1.16 ns, and port
registers at 1.01 to 1.07 ns. Power fell to 18.634 mW, and the partition's
func setup held (0.580 / 0.336 ns). The same setting at the top leaves its
tree as it was: the top's clock tree stage run with the new setting on
R11's placement and views wrote a DEF byte for byte that of R11.

This partition's port registers arrive some 0.09 ns sooner than release
2.0's, so the top's clock stage needed about 0.39 ns in front of each
partition's clock pin. With two buffers at most, and buf_4 taken at
0.165 ns where the stage's own logs show 0.13 ns, seed 3 left ``u_part3``
0.135 ns from the top's registers at 6.666 ns (``cw_data[4]`` in,
``rb_data[5]`` out at +0.129 ns), both sides early in the partition.

Three buffers at the partition pins (R13)
-----------------------------------------

The top's settings allow three buffers at a partition pin and give each
buffer the delay that the logs show. Each copy took three buf_4, adding
0.26 to 0.40 ns, and the worst port skew fell to 0.121 ns at both grades.
R13 is the layout of the release.

==================================  ==============  ==============  ==============
Figure                              R11             R12             R13
==================================  ==============  ==============  ==============
Partition global route overflow     3, 3            5, 1            5, 1
Partition func setup, sign-off      0.553 / 0.329   0.580 / 0.336   0.580 / 0.336
Top seed                            4               3               3
Top func setup, sign-off            1.697 / 0.888   1.893 / 1.084   1.893 / 1.084
Flat func setup, slow               1.146 / 0.337   1.168 / 0.359   1.168 / 0.359
Port skew, 6.666 ns                 0.146 (over)    0.135 (over)    0.121
Partition power, 133.33 MHz         18.752 mW       18.634 mW       18.634 mW
==================================  ==============  ==============  ==============

Pairs are 7.5 / 6.666 ns. R11's top figures are those of seed 4.

The partition's global route
----------------------------

The partition's global route ends with one gcell edge a track over its
adjusted capacity at (72.0, 388.8) to (79.2, 396.0) um, in the lag select of
the low neighbour's window beside the ``nbr_in_lo`` pins; the router
reports free tracks there, and the detailed route has no violation. Only
12 of the 554 cells around that gcell belong to the new detects. Release
2.0's route of the same floorplan ended with none. The partition's flow
settings are kept, so this stays open (README, Open items).

Flag paths
----------

``make clip-paths`` times the flag paths with the partition's stand-alone
constraints at each grade, mode and corner
(``build/clip/paths.txt``, run R13). Setup is the worst of the three
corners in func mode (the scan hops in shift mode, at 40 ns), hold the
worst of both modes at the fast corner, in ns, worse of the two channels:

==========================  ===============  ===============  ============
Path                        Setup, 7.5 ns    Setup, 6.666 ns  Hold, fast
==========================  ===============  ===============  ============
Detect into pair flag       2.061            1.252            0.546
Pair flags to channel flag  6.184            5.375            0.242
Channel flag delay          6.496            5.687            0.179
Own detect to bin flag      5.294            4.485            0.341
Delayed flag to bin flag    6.090            5.281            0.230
Bin flag to ``y8_delay3``   5.428            4.619            0.269
Scan hops into the flags    37.750 (shift)   37.750 (shift)   0.177
==========================  ===============  ===============  ============

The detect's path through the lag select is the deepest, and it keeps over
1.2 ns at 6.666 ns, where the half sums beside it keep 0.359 ns (from
``u_active.slot_enable`` into ``lower_half``). The partition's 0.336 ns is
its exchange output ``nbr_out_hi[8]``.

Power estimate
--------------

``make clip-power-estimate`` prices the 230 cells of the rule (the 220
detect cells and the 10 flag registers) at the mean power of their kinds on
release 2.1's workload, drops the spare group that release 2.1 opened
(0.039 mW), and gives 0.045 mW for the rule and 18.552 mW for the partition
at 133.33 MHz (20.857 mW at 150 MHz), against 18.75 and 21.09 mW. The
sign-off measured 18.634 mW on R13, 0.08 mW over the estimate, which the new
placement and tree account for.

Mutants of the rules
--------------------

``make clip-mutants`` runs the bench at both grades on main's RTL and on 24
hand-made mutants: release 2.1's eleven on the own-sample rule and the
statistics' gating, and thirteen on the neighbour rule (the detect masked
outside the shot, the first or last slot dropped, the slot enables ignored,
one pair's flag alone, the other channel's flags, pair flags gated by the
cancel enable, the flag one edge early and one edge late, and both codes
off by one). Main's RTL passes all 24 runs, and every mutant fails at least
one. With a mutant that changes a comment only, the script fails, as it
must (``make clip-mutants-comment``). The narrowest catches are
``nbr_outside_shot``, ``only_high``, ``nbr_any_slot``, ``nbr_cancel_gated``
and ``nbr_last_slot``, each caught by three or four runs, all within the
parts ``clipped_bins`` and ``clipped_neighbours``.

The partition's abstract
------------------------

``make lef-compare`` compares the rebuilt LEF with a digest of release
2.0's (runs/lef_2.0_xtc_partition.json, written from release 2.0's
hand-off rebuilt from commit ``8e0fa4c``, equal to its release run):

* bytes: differ (sha256 ``1e7666ab9f47`` against ``3790ba97d019``);
* size 1035.2 by 933.66 um, class and origin: equal;
* pins: 169, names and order equal, directions and uses equal, shapes
  equal;
* obstructions: the whole outline on Metal1 to TopMetal1, equal;
* antenna figures: 86 of the 169 pins differ.

The cause is the antenna figures alone. The writer records for each pin
the metal area, side area and gate area that its net reaches inside the
block, and those follow the block's routing, which is new. The top reads
the rebuilt abstract and views, and the top's frozen check against release
1.0 finds no change in its ports, pins, pin order or outline. A moved pin
makes the comparison fail (``make lef-compare-bad-input``).

Not checked
-----------

The partition's global-route overflow of one track was not removed. The
flag paths' hold is taken from the stand-alone constraints of the
partition, as the sign-off takes them.
