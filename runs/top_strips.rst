Strip registers at the top
==========================

The top keeps its input registers in the west strip and its output
registers in the south strip, each in a placement group over its strip.
The first placement of the top at ``NUM_LAGS`` = 6, on 2026-12-22 (commit
``3e7c21e`` with the platform LEF and the strobe fix), missed 7.5 ns by
1.25 ns after legalisation. Two faults were found and mended in turn.

Input registers outside the strip
---------------------------------

The latest path ran from the ``corr_valid`` pin through the strip's AND
gate to an input register placed in c12, next to ``u_part2``'s pins.

::

    Startpoint: corr_valid (input port clocked by clk)
         3    0.050    0.101    0.063    4.163 ^ corr_valid (in)
         1    0.178    1.116    1.577    6.523 ^ _2950_/X (sg13g2_and2_1)
         1    0.325    0.185    0.726    7.249 ^ rebuffer455/X (sg13g2_buf_8)
         1    0.065    0.102    0.899    8.148 ^ rebuffer2249/X (sg13g2_buf_8)
                       0.110    0.026    8.174 ^ u_input_regs.smp_data[61]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                        -1.252   slack (VIOLATED)

The AND gate sat in the west strip at (75, 98) um and the register at
(1132, 480) um, outside any group. The scan swap builds each flop anew with
its scan master and removes the old one, which took the strip's registers
out of their groups, so only the gates stayed in the strips. The swap now
adds each new flop to the old one's group.

Repair buffers thrown out of the strips
---------------------------------------

With the registers back in the strips, the slack fell to -2.70 ns. The
latest path ran from ``u_part0``'s ``cln_valid`` pin to an output register
in the south strip through a chain of single-drive buffers that ran from
c01 to the foot of c12 and back.

::

    Startpoint: u_part0 (rising edge-triggered flip-flop clocked by clk)
         1    0.063    0.404    0.589    0.589 ^ u_part0/cln_valid (xtc_partition)
         6    0.372    1.043    0.565    1.840 ^ rebuffer2239/X (sg13g2_buf_2)
         6    0.181    1.139    1.953    3.793 ^ rebuffer2238/X (sg13g2_buf_1)
         8    0.391    2.423    1.665    5.458 ^ rebuffer241/X (sg13g2_buf_1)
         8    0.214    1.346    2.229    7.687 ^ load_slew2615/X (sg13g2_buf_1)
         1    0.014    0.133    0.721    9.611 ^ _4012_/X (sg13g2_and2_1)
                                        -2.698   slack (VIOLATED)

Timing repair had met 7.5 ns with 1.0 ns to spare before legalisation. The
buffers that it adds join no group, and the legaliser keeps cells that are
no members out of a group's region, so every buffer that repair had put in
a strip was carried out of it, most of them several hundred um.

=====================  =====  ======================  ===============
Cells at repair        Cells  Moved over 100 um       Mean move
=====================  =====  ======================  ===============
In the south strip     236    218                     525 um
In the west strip      190    134                     368 um
Over a partition       15     8                       197 um
Elsewhere              3985   0                       4 um
=====================  =====  ======================  ===============

Before legalisation every cell that is no member and lies in a strip now
joins that strip's group. The mean move fell from 43.3 to 3.8 um.

Results
-------

Placed timing at the slow corner, with ideal clocks, by the flow's own
reading of the functional constraints (``scan_en`` and ``test_mode``
free):

===============================  =========  ==========  =========  ============
Top placement                    WNS        TNS         Hold       Mean move
===============================  =========  ==========  =========  ============
Registers outside the strips     -1.252 ns  -5.54 ns    0.305 ns   38.5 um
Registers in, buffers thrown     -2.698 ns  -71.97 ns   0.252 ns   43.3 um
Buffers join the strips          1.001 ns   0           0.247 ns   3.8 um
===============================  =========  ==========  =========  ============

Not checked
-----------

Fifteen repair buffers still land over a partition and move up to 506 um
in legalisation. They lie on paths with slack to spare (the worst path
after legalisation keeps 1.0 ns), and are left to the next round of repair
after the clock tree.
