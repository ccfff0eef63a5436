Partition and flat timing agreement
===================================

Flat timing of the layouts of commit ``c97566b`` gave the func slow worst
path 0.249 ns, from a lag-slot register behind the configuration clock gate
into a replica register of ``u_part1``. The partition's own sign-off of the
same layout gave that path 0.469 ns. Across all internal endpoints of the
four copies the two analyses differed by -0.323 to +0.154 ns.

The path in both reports
------------------------

The partition's own analysis (sign-off session, func, slow)::

    0.0720    0.0720 ^ clk (in)
    0.1706    0.2426 ^ clkbuf_0_clk/X (sg13g2_buf_16)
    0.2098    0.6183 ^ u_active.u_active_gate.u_gate/GCLK (sg13g2_slgcp_1)
    0.0016    0.9944 ^ u_active.slot_enable[9]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
              7.3548   data arrival time
    0.0011    8.3710 ^ g_replica[1].u_replica.replica[13]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    0.0231    8.1691   clock reconvergence pessimism
              0.4694   slack (MET)

Flat timing of the same path in ``u_part1``::

    0.0114    1.5321 ^ u_part1/clkbuf_0_clk/A (sg13g2_buf_16)
    0.1880    1.7200 ^ u_part1/clkbuf_0_clk/X (sg13g2_buf_16)
    0.2166    2.0779 ^ u_part1/u_active.u_active_gate.u_gate/GCLK (sg13g2_slgcp_1)
    0.0002    2.4605 ^ u_part1/u_active.slot_enable[9]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
              8.9922   data arrival time
    0.0002    9.6302 ^ u_part1/g_replica[1].u_replica.replica[13]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    0.1840    9.5892   clock reconvergence pessimism
              0.2492   slack (MET)

Stage by stage, in ns:

=====================================  ==================  ===========
Stage                                  Partition's own     Flat
=====================================  ==================  ===========
Transition at the first clock load     0.103               0.122
Source latency up to the partition     0.072 (port         1.532 (top's
pin, launch                            driver)             tree)
Clock gate, CLK to GCLK                0.210               0.217
Gated branch, gate to launch register  0.376               0.383
Launch less capture clock arrival      0.123               0.330
Clock reconvergence pessimism          0.023               0.184
Net skew after CRPR                    0.100               0.146
Data path, clock pin to D              6.360               6.532
Setup time                             0.345               0.348
Uncertainty and derates                0.225, 5%           0.225, 5%
Slack                                  0.469               0.249
=====================================  ==================  ===========

The launch is 0.33 ns late only before CRPR. Of that, 0.18 ns is the top's
tree and the partition's root buffer, which launch and capture share. The
gated branch itself is 0.146 ns late in flat timing and, with the same
models, in the partition's own analysis too. The clock pin's transition
reaches the gate and the capture branch through the shared root buffer, so
it moves no internal path. The ``at_mean_arrival`` helper only gives the
port delays their reference pin and touches no path between registers. The
difference lay in the data path (0.171 ns) and in the post-root clock
branches (0.046 ns), where most cells were a few percent slower in flat
timing.

Cause
-----

The two sessions timed different models. Flat timing read the kit's cell
library (revision 0.1.4), whose input pins carry a range of capacitance, so
that late paths see the largest and early paths the smallest. The sign-off
reads the platform's copy (revision 0.1.3), with one capacitance a pin and
the same delay tables. Flat timing also read the router's extraction, one
nominal file written under each corner's name, with the vias at 0.002 ohm
after the platform's wire settings. The sign-off extracts the DEF with
OpenROAD, the technology LEF's 20 ohm a via, and the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one. On the same wires the
router's extractor gives 4% more capacitance in all (6% at the median
net).

The partition alone, timed on its final layout with each pair of models,
func slow:

==================================  ==================  =============  ===========
Cell library                        Parasitics          Named path     Worst setup
==================================  ==================  =============  ===========
platform's (sign-off)               sign-off's          0.469          0.435
kit's                               sign-off's          0.191          0.191
platform's                          router's            0.526          0.471
kit's (flat timing)                 router's            0.249          0.249
==================================  ==================  =============  ===========

With the kit's library and the router's parasitics the partition alone
gives the flat figure to 0.1 ps, so the top's tree, the pin's edge and the
copies' context account for nothing measurable on this path.

Fix
---

Everything that compares timing across the levels now uses the sign-off's
models, while the router keeps repairing with the kit's library:

* ``flow/extract.tcl`` extracts each routed level from its DEF with
  OpenROAD, the LEF's via resistance and the corner spread, as the
  sign-off does. Its typical file equals the sign-off's byte for byte,
  apart from the date. It writes the final SPEF files of both levels and
  those of the routed top before the clock alignment. The router's own
  extraction now serves only its final report.
* Flat timing reads those files and the platform's cell library, and runs
  at the typical corner as well. It reports the transition and insertion
  delay at every copy's clock pins.
* The partition's and the top's timing views are written with the
  platform's cell library and the new parasitics.
* The clock alignment stage (5_3_clock_eco) times the routed top with the
  same models. It takes each copy's port registers at their own latency,
  listed by the partition's slow view session, instead of the view's one
  figure for the whole tree, and acts above 0.14 ns for a gain of 0.01 ns.
  Its estimate now lies within 0.005 ns of flat timing, where it was some
  0.03 ns off.
* The driver of the partition's ``clk`` takes a 0.5 ns edge at its input,
  since the top delivered up to 0.118 ns against 0.103 ns.
* The top repairs setup with a margin of 0.5 ns (below).

The constraint change re-laid out the partition (its synthesized netlist
is unchanged), and the top was synthesized again against the new placed
views (3417 cells against 3421) and re-laid out.

The views' new latency moved the top's tree, and the first top built on
them kept only 0.189 ns of setup at sign-off on the ``corr_valid`` input
paths into the west strip (its repair had left a sg13g2_buf_1 driving
64 fF). With the rebuilt partition and no margin its global route failed
(GRT-0116), with a margin of 0.3 ns the sign-off kept 0.392 ns, and with
0.5 ns it keeps 0.816 ns.

Results
-------

Before: layouts of ``c97566b``, flat timing as it was. After: the layouts
of this run, flat timing with the sign-off's models. Internal paths are
those whose worst start in the partition's own analysis is a register or
macro pin, 34,636 setup and about 34,200 hold endpoints over the four
copies in func and about 22,900 and 22,500 in shift. Slack in ns.

======  =====  ======  ===============  ===============  ===============  ================
Run     Mode   Corner  Internal setup   Internal hold    Named path       Flat less own,
                       own / flat       own / flat       own / flat       all internal
======  =====  ======  ===============  ===============  ===============  ================
Before  func   slow    0.469 / 0.249    0.383 / 0.347    0.469 / 0.249    -0.323 to +0.154
        func   typ     3.082 / 2.835    0.223 / 0.192                     -0.282 to +0.018
        func   fast    4.589 / 4.347    0.121 / 0.103                     -0.274 to +0.037
        shift  slow    5.533 / 5.551    0.383 / 0.347    31.994 / 31.774  -0.323 to +0.154
        shift  typ     6.327 / 6.292    0.223 / 0.192                     -0.282 to +0.010
        shift  fast    6.772 / 6.716    0.121 / 0.103                     -0.274 to +0.037
After   func   slow    0.450 / 0.450    0.367 / 0.367    0.450 / 0.450    -0.001 to +0.001
        func   typ     3.074 / 3.074    0.217 / 0.217    3.074 / 3.074    0.000 to +0.001
        func   fast    4.596 / 4.596    0.131 / 0.131    4.596 / 4.596    0.000 to 0.000
        shift  slow    5.621 / 5.621    0.367 / 0.367    31.975 / 31.975  -0.001 to +0.001
        shift  typ     6.374 / 6.374    0.217 / 0.217    34.599 / 34.599  0.000 to +0.001
        shift  fast    6.795 / 6.795    0.131 / 0.131    36.121 / 36.121  0.000 to 0.000
======  =====  ======  ===============  ===============  ===============  ================

Before, the flat timing at the typical corner was not part of ``make
flat-timing``, and was timed the same way for this table. The named path
was the worst into its endpoint in the partition's own analysis only at
the slow corner before. The flat figures are the worst of the four copies,
which lie within 0.001 ns of each other.

The whole block, in ns:

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
Partition, setup (func slow)     0.435           0.450
Partition, hold (fast)           0.087           0.101
Top, setup (func slow)           0.558           0.816
Top, hold (fast)                 0.068           0.078
Flat, setup (func slow)          0.249           0.450
Flat, hold (fast)                0.054           0.063
Skew across partition pins,      0.136           0.120
slow corner
Top global route overflow,       319, 361        521, 537
first and after repair
Top cell area (um2)              137,027         138,798
===============================  ==============  ==============

The partition's and the top's worst setup in their own analyses are port
paths (a sample input, and ``corr_valid`` into the west strip), which
count against budgets and not against the other level's registers, so
they are not compared with flat timing. The bus plan check passes on all
33 buses and the skew check on every interface.

On the release layout
---------------------

On the layouts of run R6 (commit ``79ad087``), with the top's new shares
and its ring and diode changes, the partition's own sign-off gives the
named path 0.4504 ns at func slow, and flat timing 0.450 ns in
``u_part0``, ``u_part1`` and ``u_part3`` (func slow, the worst path of
flat timing). Flat hold at the fast corner is 0.110 ns against the
partition's own 0.101 ns, whose worst path is a port path.

Not checked
-----------

* The ``ring_clk`` driver gives a transition 0.022 ns faster than the top
  delivers at ``u_part1`` (slow corner). Slowing both clocks' drivers with
  a 1.0 ns edge re-laid out both levels again, and that top missed the skew
  check at ``u_part0`` (+0.156 ns against 0.150 ns), so it was not kept.
* The router still repairs with the kit's library, which times the named
  path 0.28 ns slower than the sign-off's. Which revision the sign-off
  should read is left open.
* Only the worst paths were compared again on the release layout (below),
  not every internal endpoint.
