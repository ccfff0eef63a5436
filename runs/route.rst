Clock tree and routing record
=============================

Both levels were taken from detailed placement to GDS with ``make route``
(``flow/route.mk``) on the placed databases of the NUM_LAGS = 6 netlists,
the top as placed against the partition's three-corner views, copied into a
folder of their own. Eight threads were used throughout. A whole run takes
about 85 s: 25 s for the partition, 5 s for its four final views and 55 s
for the top, of which the top's clock tree stage takes 40 s. The earlier
NUM_LAGS = 4 databases served to develop the stages.

Results
-------

Slack is in ns, worst slack and total negative slack, setup and hold at the
slow and the fast corner. Global-route figures are on the router's
estimates, final ones on extracted parasitics. Utilization counts cells and
macros over the outline.

=========  ==============  ==========  ==========  ==========  ==========  ==========  =====  ===========
Level      Stage           Setup slow  Setup fast  Hold slow   Hold fast   Overflow    DRC    Utilization
=========  ==============  ==========  ==========  ==========  ==========  ==========  =====  ===========
partition  clock tree      0.559 / 0   1.229 / 0   0.294 / 0   0.080 / 0                      54.8%
partition  global route    0.769 / 0   1.333 / 0   0.303 / 0   0.084 / 0   0, 0               55.1%
partition  detailed route                                                              0      55.1%
partition  final           0.698 / 0   1.328 / 0   0.275 / 0   0.077 / 0               0      55.1%
top        clock tree      0.285 / 0   1.802 / 0   0.261 / 0   0.075 / 0                      71.6%
top        global route    0.600 / 0   2.012 / 0   0.310 / 0   0.087 / 0   1841, 1667         71.8%
top        detailed route                                                              0 (2)  71.8%
top        final           0.576 / 0   2.063 / 0   0.257 / 0   0.062 / 0               0 (2)  71.8%
=========  ==============  ==========  ==========  ==========  ==========  ==========  =====  ===========

Overflow counts tracks over the adjusted capacity of a gcell edge, after
the first route and after the incremental route behind repair. At the top
every such edge still has free tracks. The tightest area, on the notch
floor above ``u_part3``, reaches 124% of what the detailed router can fill,
and 0.5% of the die lies above 100%. The bracketed markers are the two
strobe pins (below). Cell area is 356,513 um2 in the partition and
136,283 um2 at the top, fill excluded, with 650 diodes beside the
partitions' pins. Hold into the partition's SRAMs is at least 0.173 ns
after extraction.

The partition's tree has 0.97 to 1.03 ns of latency on ``clk`` and 0.64 to
0.67 ns on ``ring_clk``. At the slow corner the top reaches the partitions'
clock pins at 0.96 to 1.09 ns, and with the views' latency their registers
at up to 1.96 ns, against a mean of 1.71 ns over the top's own registers.
All registers of ``clk``, the partitions' counted, lie between 1.54 and
1.96 ns.

Sign-off, checked in part
-------------------------

The sign-off command was run on both final layouts, with copies of the
configurations whose files name them and the partition's final views,
restricted to placement, macros, grid, routing, antenna, drc, lvs,
corners, parasitics, slack, clocks and electrical. All twelve passed at
both levels:

=========  ===========  ==========  ========  ========  =====================
Level      Setup slack  Hold slack  drc       lvs       Cell area
=========  ===========  ==========  ========  ========  =====================
partition  0.714 ns     0.090 ns    454 s     290 s     356,510 um2
top        0.611 ns     0.086 ns    505 s     203 s     136,280 um2
=========  ===========  ==========  ========  ========  =====================

::

    PASS  slack        45 of 45 items passed, 31 s
            note: timed by the project's Liberty views as given, not flat: xtc_partition
    PASS  electrical   19 of 19 items passed, 31 s
    PASS  clocks       16 of 16 items passed, 40 s
    PASS  routing      6 of 6 items passed, 125 s
    PASS  lvs          10 of 10 items passed, 203 s
    PASS  drc          3 of 3 items passed, 505 s
            note: density was not checked

The run before the last two fixes below had failed two checks at the top::

    FAIL  placement    2 of 3 items passed
            fail legal: check_placement: region placement (2): output2913, output2925
    FAIL  electrical   15 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer117/X 672.2 fF (at most 600)

Causes and fixes
----------------

The Metal5 mesh straps lie on rails of their own net and the grid joins
them with one via array along each strap. Its landing pads close Metal2 to
Metal4 across the whole die twice in every 45.4 um, so no upright wire
could cross below Metal5, and global routing of the NUM_LAGS = 4 partition
ended with 18,016 tracks of overflow on edges of no capacity. The clock
tree stage replaces each such array by five-cut stacks every 20 um, which
leaves the tracks between them open. Overflow fell to none, and drc, lvs
and grid pass on the result.

A fixed distance between the tree's repeaters made the NUM_LAGS = 4 top's
clock 51 levels deep, with 5.1 to 6.7 ns of latency. Without it the latency
is 1.1 to 2.0 ns. The strips' placement groups kept the tree's buffers out
of the west and south strips, so the south strip's output registers were
clocked over long wires at 441 ps of slew. The strips are taken off for the
tree and put back with every cell that then lies in them, and the slew is
92 ps.

The first partial sign-off of the partition failed electrical on 80 ports
with no buffer, so the clock tree stage buffers every port first. Two of
the top's new output buffers then stood where the west and south strips
overlap, in the fence of the strip they had not joined. That overlap is
now blocked for placement, and a cell in two strips joins the one its
neighbours belong to. One repair buffer drove 672 fF at the slow corner,
where sign-off takes 1.12 times the extracted capacitance, so repairs keep
20% of the slew and load limits in hand.

Open
----

- The two strobe inputs end exactly on the notch's edge, and the router's
  checker marks each as a short 2 nm wide against the space outside the
  die. The sign-off's routing check passes them. The final stage lists
  such markers apart (``drc_outline``) and does not count them.
- The top's database keeps the placed partition abstract, which has no
  antenna areas, so diodes stand beside the partitions' pins.
- The placement stages' views are written before the tree, with ideal
  clocks. The final views (``final/`` beside the partition's stages) carry
  the tree's latency, and the top's sign-off configuration still names the
  placed ones.
- Power, ir, sdc, constrained, exceptions and the logic checks were not run
  on these layouts. Metal fill was not added.
