Placement of both levels at NUM_LAGS = 6
========================================

Both levels were synthesised, floorplanned and placed on 2026-12-22 from
the RTL of commit ``3e7c21e`` (RTL digest ``8ce7171efe00``, ``NUM_LAGS`` =
6), with the flow changes of the three records before this one (Technology
LEF of the layout, Strobe pins and the top grid, Strip registers at the
top). The partition's LEF and its slow, typical and fast Liberty were
written from its detailed placement, each in a session of its own with one
corner loaded and from its constraints without ``set_driving_cell``. The
top was synthesised and placed against the LEF and the slow Liberty. Each
layout run used 8 threads. The floorplan check passed at both levels (7
and 9 items), the early sign-off checks of both levels' DEFs after global
placement passed, and the partition's netlist after global placement was
proved equal to its RTL.

Outlines
--------

=================  ======================  ===========  ===========  ===========
Level              Outline                 Area         Cells        Utilization
                                                        placed       placed
=================  ======================  ===========  ===========  ===========
``xtc_partition``  1035.20 x 922.32 um     954,786 um2  19,780       53.8%
``sorrento_xtc``   3352.32 x 1973.16 um,   5,512,220    4,911 and    71.5%
                   L                       um2          four
                                                        partitions
=================  ======================  ===========  ===========  ===========

The partition's outline is set at 52% from the synthesised cell area after
the scan swap (325,748 um2) and the SRAMs (169,827 um2), which gives 51.9%
once the width is rounded to 14 strap pitches of 76.80 um. At
``NUM_LAGS`` = 4 it was 1001.60 x 899.64 um. The top's notch starts at
x 2234.88 um and y 986.58 um. Its west, south and east strips are 80.16,
60.48 and 86.56 um wide, c01 is 37.80 um and c12 and c23 are 40.00 um.

Timing
------

Timing is at the slow corner (1.08 V, 125 C) on the placement's wire
estimates, with ideal clocks, every flop a scan flop, the clock gates in,
5% early and late derates and a setup uncertainty of 3% of the period.
Each mode reads its committed constraints as the sign-off does, so func
holds ``scan_en`` and ``test_mode`` low. The partition's paths at the top
are timed through its slow Liberty. The floor for each level is a worst
setup slack of -0.375 ns (5% of 7.5 ns).

=================  =====  ==========  ====  =========
Level              Mode   Setup WNS   TNS   Hold WNS
=================  =====  ==========  ====  =========
``xtc_partition``  func   0.954 ns    0     -0.281 ns
``xtc_partition``  shift  2.097 ns    0     -0.281 ns
``sorrento_xtc``   func   1.090 ns    0     0.247 ns
``sorrento_xtc``   shift  1.398 ns    0     0.247 ns
=================  =====  ==========  ====  =========

Both levels meet the floor in func with room to spare. The flow's own
reading, with ``scan_en`` and ``test_mode`` free, gives 0.954 ns at the
partition and 1.001 ns at the top, where a reset recovery path from
``test_mode`` comes first.

The partition's latest path runs from a replica register through the
multiplier of the high-lag canceller (``xtc_cancel``) into its low partial
product.

::

    Startpoint: g_replica[2].u_replica.replica[3]$_DFF_PP0_ (clk)
         4    0.050    0.326    0.517    0.517 ^ g_replica[2].u_replica.replica[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         8    0.040    0.264    0.397    0.915 ^ fanout3698/X (sg13g2_buf_1)
         1    0.003    0.074    0.186    5.954 v _18195_/Y (sg13g2_xnor2_1)
                       0.074    0.000    5.954 v u_cancel_high.low_part_low[20]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                -0.225    7.275   clock uncertainty
                                -0.367    6.908   library setup time
                                          0.954   slack (MET)

The top's latest path runs from the ``corr_valid`` pin, with its input
delay of 4.1 ns, into the shot control's adaptation arm register.

::

                                4.100    4.100 ^ input external delay
         6    0.041    0.087    0.052    4.152 ^ corr_valid (in)
         4    0.123    0.198    0.474    4.987 ^ fanout2554/X (sg13g2_buf_4)
         1    0.004    0.052    0.085    5.825 v _4329_/Y (sg13g2_inv_1)
                       0.052    0.000    5.825 v u_shot_ctrl.adapt_armed$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                          1.090   slack (MET)

In shift both clocks run at 40 ns, and the reset bounds come first: the
path from ``rst_n`` to ``u_part3``'s reset pin at the top (1.398 ns) and
the reset recovery inside the partition (2.097 ns). Every scan chain keeps
more than 22 ns.

Hold is not repaired before the clock tree. The partition's seven hold
misses are all at SRAM pins, whose hold times the registers that drive them
directly do not cover: four data pins of bank 1 (``A_DIN``, the worst
-0.281 ns from ``g_stats[1].u_stats.zone_e[15]``) and three address pins
of the coefficient memory (up to -0.047 ns).

Not checked
-----------

No clock tree is built, so skew, latency and the SRAMs' clock arrival are
not in these figures, and hold is not repaired. The wires are estimates
from placement, not routed or extracted. Only the slow corner is timed.
The top sees the partition through its slow Liberty alone, so flat timing
across the levels is not checked. Fifteen repair buffers at the top still
move far in legalisation (Strip registers at the top).
