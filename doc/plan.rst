Sorrento-XTC implementation plan
================================

The block is split into a top level, ``sorrento_xtc``, and one hardened
partition, ``xtc_partition``, placed four times. The partition carries all
per-channel work: windows, replicas, multipliers, zone statistics and the
three SRAMs. The top carries what is shared: input distribution, the
neighbour exchange, the output strip, shot control, the update engine and the
ring controller. The function is defined in the specification
(doc/specification.rst) and the ports in the interface description
(doc/interface.rst).

Levels
------

===============  =================  =========  =====================  ====================================
Level            Module             Instances  Own cells, estimate    Memories
===============  =================  =========  =====================  ====================================
Top              ``sorrento_xtc``   1          10,000                 none
Partition        ``xtc_partition``  4          18,000 each            2 x RM_IHPSG13_1P_256x48_c2_bm_bist,
                                                                      1 x RM_IHPSG13_1P_256x16_c2_bm_bist
===============  =================  =========  =====================  ====================================

The measured counts of each synthesis are kept in runs/ (Synthesis record).

Clocking
--------

==============  ==================  ============  ====================================
Clock           Functional          Scan shift    Uncertainty (hold, setup)
==============  ==================  ============  ====================================
``clk``         7.5 ns (standard),  40 ns         50 ps, 3% of the period
                6.666 ns (fast)
``ring_clk``    40 ns               40 ns         50 ps, 3% of the period
==============  ==================  ============  ====================================

The sign-off modes are ``func`` and ``shift``. Every flip-flop is a scan
flip-flop after the scan swap, which follows the floorplan. Chains stay within
one clock domain and are stitched by placement: two in each partition (core
and ring) and two in the top, ten in all at the top's ports. Clock gates are
the kit's scan-enabled latch gate, sg13g2_slgcp_1, behind a wrapper, with its
test enable on ``scan_en``. ``test_mode`` bypasses the reset synchronisers.

The top has four reset synchronisers, each reset into its own domain and
into the other one. The partition has three, for the core, the ring and the
core reset in the ring domain. Both levels also have the delayed staging
reset. The partitions take the raw reset ports, and each level's
synchronisers resolve a release near a clock edge independently, so levels
can release one edge apart. The top's south strip has a fifth core
synchroniser of its own, so that the output registers do not hang at the far
end of the core reset's tree. It too may release one edge apart from the
core, which the outputs never show, because the partitions' outputs are still
invalid then.

The only paths between ``clk`` and ``ring_clk`` are two-flop synchronisers
on request, acknowledge and reset levels, and staging or status data that a
synchronised request qualifies. The partitions' staging and the status
snapshot hold while their request is up. The top's staging can take one
write, admitted before the lock, up to two ``ring_clk`` edges (80 ns) after
the top's request rises. The copy comes at least 18 ``clk`` edges after
that rise, which keeps the write ahead of it as long as ``ring_clk`` runs at
40 ns while a frame is in the ring (Sorrento-XTC specification, Clocks and
resets). These paths are bounded with a maximum delay of one ``clk`` period
and have no hold check.

Clock trees and reset trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder takes the kit's buffers and inverters of drive 1 to 16 by
name. Left to pick unasked, it kept to buffers alone on release 3.0's
partition (CTS-0934), which put 0.17 ns on the partition's insertion delay
and 0.16 mW on its clock network, while the named cells give release 2.0's
mix of buffers and inverters and leave the top's tree as it was.

The tree builder stands a tree's first cell at the centre of its sinks, so
in the partition a sg13g2_buf_8 beside each clock pin drives that root. The
pins then take 0.011 pF (``clk``) and 0.010 pF (``ring_clk``) whatever the
tree, and the buffers that the top puts in front of them add the delays
below. Without it, one layout's root stood 560 um from the pin and the pin
took 0.086 pF.

The top aligns each partition copy with its own registers by buffers in
front of the copy's clock pin, chosen on the routed wires for the least skew
between the copy's port registers and the top's registers across its pins.
The copies' port registers arrive 0.2 to 0.3 ns before the top's at the
slow corner, and one buffer adds 0.09 to 0.14 ns (buf_16, buf_8) or 0.12
to 0.14 ns (buf_4) there, as the stage's logs measure them, so up to three
buffers stand in front of a pin. A copy whose skew already lies within the
closing grade's port skew (0.133 ns) less 0.01 ns is left alone. The stage
judges the slow corner alone and plans with the fixed delays of the flow's
settings.

The trees of the partition's ring reset and of the top's two resets are
built by placement from a buf_16 beside the reset's driver, split by place
into groups of eight, and no later repair resizes, removes or buffers them. The repairs otherwise size cells for area on paths that meet
and buffer reset nets against crosstalk in every round, which strung the
partition's staging reset and the top's core reset into chains of single
buffers and repeaters. At the top, the raw reset ports' own nets get such a
tree too, and a strip's registers get a branch whose buffers stand in the
strip.

Hold cells of the top that stay at the smallest buffer are tried as buf_2
and then buf_4 in the routed rounds, and each keeps the larger cell while
its hold margin stays and its setup slack grows. A buf_1 that hold repair
had put in front of all five of ``corr_valid``'s registers took 0.55 ns of
their setup.

Grades
------

The block is built once and signed off at two grades of the core clock. The
standard grade runs ``clk`` at 133.33 MHz (7.5 ns, 0.225 ns of setup
uncertainty). The fast grade runs it at 150 MHz (6.666 ns, 0.2 ns), for a
300 MS/s receive ADC decimated by two. The ring clock, scan shift and the
port budgets of the top (correlator 4.1 ns, strobes 3.4 ns, detector 3.0 ns,
ring 18 ns) are the same at both, because the world outside sets them.

* Both levels are closed at 6.666 ns. The same netlists, layouts and
  parasitics are signed off at both grades, so the hand-off has one GDS,
  LEF, netlist and SPEF per level and Liberty and constraints per grade.
* The constraints of each mode take the core period from the variable
  ``grade`` (``standard`` or ``fast``). The layout and synthesis read the
  fast grade.
* The partition's data budgets are one set in ns (Budgets) that holds at
  6.666 ns, and so at 7.5 ns too.
* The lag select and the replica sum are two register stages, so the
  latency is 18 cycles at both grades. At 6.666 ns the one-stage replica of
  release 1.4 missed by 0.17 ns in the partition and flat, and its power
  headroom at 133.33 MHz (about 4%) ruled out closing it by sizing.
* Power is held to release 1.3's figures at 133.33 MHz (83.1 mW for the
  top with its partitions, 18.56 mW for the partition) and to those figures
  scaled by frequency at 150 MHz (93.5 mW and 20.88 mW), on the bench's
  workload. Static IR drop is held to 2.0% in the partition and 1.0% at the
  top at 150 MHz.

Floorplan
---------

The outline is an L. Its bounding box is W by H, and a notch W/3 wide and
H/2 high is cut from its northeast corner for the laser-trigger timing block.

::

    +---+-----------+----------------------+. . . . . . . . . . . . .
    | w |  u_part0  |      top region      |          notch          .
    | e |   (NW)    |                      |     (laser timing)      .
    | s +--- c01 ---+----+-----------+-----+-------------+-------+ . .
    | t |  u_part1  |c12 |  u_part2  | c23 |   u_part3   | east  |
    |   |   (SW)    |    |   (SM)    |     |    (SE)     | strip |
    +---+-----------+----+-----------+-----+-------------+-------+
                     south strip along the whole south edge

The partitions are placed in R0, so every copy has the same pin edges, the
same timing views and the same budgets. The west strip (80 um) holds the
input registers beside the correlator pins and the south strip (60 um) the
output registers beside the detector pins. The channels c01, c12 and c23 are
at most 40 um wide and hold the exchange stations and repeaters. The top
region, east of ``u_part0``, holds the update engine, the ring node, the
strobe registers and the readback queues. It borders the notch's west edge,
where the strobes enter, and the north end of the west arm, where the ring,
clocks and resets enter.

The notch must start at or east of the east side of c23, so that c23 opens
into the top region. W is therefore set by 2W/3 being at least the x of that
side, and the difference becomes an east strip beside ``u_part3``. Likewise
H/2 must be at least the south strip plus a partition. The floorplan script
derives W and H from the partition outline by these two rules.

Partition
^^^^^^^^^

The partition outline is a rectangle at 52% utilization: the standard-cell
area after the scan swap plus the three SRAMs' area, divided by 0.52. Release
1.0 set it so at 1,035.20 by 933.66 um, and it is frozen there, because the
chip sees it. Release 1.3's netlist fills 51.0% of it, since its clock gates
replaced some 400 hold multiplexers. The floorplan check holds the outline to
the frozen one and the utilization to at most 53%. The
SRAMs cannot stand in one row (2 x 596.48 + 236.8 = 1,430 um). Bank 0 and the
coefficient SRAM (833 um together) stand along the north edge with their pins
facing south. Bank 1 stands at the east end of the south edge, mirrored so
that its pins face north. They keep their native orientation otherwise,
because their supply pins run upright on Metal4 and the grid crosses them on
Metal5.

Pins sit on fixed edges of the partition's frame.

=======  ==========================================================
Edge     Pins
=======  ==========================================================
west     ``smp_``, ``nbr_in_lo``, ``nbr_out_lo``, ``ring_in_``,
         clock, resets, ``scan_en``, ``test_mode``, ``scan_in``
east     ``nbr_in_hi``, ``nbr_out_hi``, ``rb_``, ``cw_``,
         ``ring_out_``, ``scan_out``
south    ``cln_``, west of the south SRAM
north    none (SRAMs)
=======  ==========================================================

No top signal crosses a partition, and no partition has feedthrough ports.

Bus routes
----------

Each bus takes one cycle unless a station is named. Stations are added to all
branches of a bus together, so every partition keeps the same latency. Two
cycles of the latency requirement (19) are held in reserve for one station on
the input bus and one on the output bus.

===============================  ==========================================  ======================
Bus                              Route                                       Stations
===============================  ==========================================  ======================
Input to ``u_part0``,            west strip, straight east                   none
``u_part1``
Input to ``u_part2``,            west strip, south strip, north in c12 and   none, about 2.7 mm
``u_part3``                      c23
Exchange 1-2, 2-3                across c12 and c23                          one, in the channel
Exchange 0-1                     ``u_part0`` east edge, top region, c01,     one, in c01, about 2 mm
                                 west strip, ``u_part1`` west edge
Output                           ``u_part1`` to ``u_part3`` straight south;  none, about 1.5 mm for
                                 ``u_part0`` through c01 and the west strip  ``u_part0``
Readback, coefficient writes     top region to the east edges: directly to   as the bus plan needs
                                 ``u_part0``, through c12 and c23 to
                                 ``u_part1`` and ``u_part2``, through c23,
                                 the south strip and the east strip to
                                 ``u_part3``
Ring                             top region, ``u_part0`` to ``u_part3`` in   none (40 ns)
                                 turn, back to the top region; into
                                 ``u_part0`` and ``u_part1`` by the north
                                 strip and the west strip
===============================  ==========================================  ======================

Every input of the sample path is registered in the west strip, and that
includes ``corr_valid`` and the two strobes. The input registers take
``corr_data`` unmasked, one copy of ``corr_valid`` for each partition, and a
copy of ``corr_valid``, ``strobe_shot`` and ``strobe_adapt`` for the framing
logic (``u_shot_ctrl``). The framing logic and the commit control run one
edge behind the pins, so ``smp_first`` and ``smp_apply`` come from their
registers through one gate and leave on the same edge as ``smp_data``, which
is the registered data masked by its branch's valid copy beside the
registers. The latency does not change by this. Up to release 1.4
``corr_valid`` reached the framing logic and the 96-bit mask raw, across
1 to 2 mm of the top, and set the top's worst path and its spread over
placement seeds (1.02 to 1.49 ns at 7.5 ns).

A repeated Metal3 or Metal4 wire at the slow corner covers 3.5 mm in about
2 ns, so cycle counts are set by routing capacity and repeater sites. Along a
40 um channel only two layers run lengthwise: about 100 signals fit a
vertical channel and 125 a horizontal one once power straps are taken out.
The readback bus is 16 bits and the coefficient-write bus 12 bits for this
reason.

Layers and power
----------------

Partitions route signals on Metal1 to Metal5. Their grid is Metal5 straps,
with a macro grid over the SRAMs crossing their Metal4 supply pins, and
upright TopMetal1 straps running edge to edge, which are the partition's
supply pins. The top routes signals on Metal1 to TopMetal1 outside the
partitions. Its TopMetal1 straps continue the partitions' straps across c01,
the south strip and the top region, a TopMetal1 pair runs the length of the
west strip, c12, c23 and the east strip, and Metal5 straps join them.
TopMetal2 is the chip grid and is not used by the block. At the top, the
rails reach each TopMetal1 strap through a single column of via cuts. A
stack as wide as the strap would take whole Metal2 and Metal4 tracks along
the channels and strips, which the buses need.

Static IR drop is limited to 3% per rail in total: 2.0% inside a partition
from its TopMetal1 pins and 1.0% in the top from the chip grid to the
partitions' pins.

Spare cells
-----------

A logic fix that is found after the masks are made must be built from
cells that already stand in the layout, by a change of metal and vias
alone. Both levels therefore hold groups of spare cells. Each spare has
its inputs tied, low but for a flop's reset, and its output open. The
groups are inserted after global placement (stage ``2_1_spares``), so
that they stand among the logic that they are meant for, and the
legaliser and the router take them like any other cell. The synthesized
netlist holds no spare, so the cell limits do not count them.

Where a fix is likely
^^^^^^^^^^^^^^^^^^^^^

The datapath of the partition (windows, replica sums, multiplies and the
subtraction) is fixed by the bit-exact reference model and tested against
it on every sample, so a late fix is far more likely in the control logic:
the framing of a shot (``u_shot``), the ring node and its commit
(``u_ring_node``, ``u_active``), the coefficient schedule (``u_coef``),
the readback (``u_readback``), the bank control (``u_banks``) and the zone
statistics (``g_stats``). At the top the same holds for the update engine
with its readback queues, the ring node with the status crossing, and the
commit and shot control. The top's buses are the other likely place: a bus
that misses its cycle on silicon needs a repeater or a retiming register
at one of its stations.

Mix
^^^

Every group can build a small fix by itself: a changed condition (two or
three gates and an inverter), a gated or muxed signal, a parity or compare
bit, and one to three registers. The flops are the scan flop with reset
that the design uses throughout. Each group has its own tie cells, one for
every eight tied pins, which is the kit's fanout limit. A tie cell can also
drive a constant into a fix.

=====================  ===========================  ===========================  ============================
Cell                   Partition group              Top control group            Top station group
=====================  ===========================  ===========================  ============================
``sg13g2_inv_1``       2                            2                            1
``sg13g2_inv_4``       1
``sg13g2_buf_1``       1                            1
``sg13g2_buf_4``       1                                                         2
``sg13g2_nand2_1``     2                            2                            1
``sg13g2_nor2_1``      2                            2                            1
``sg13g2_a21oi_1``     1                            1
``sg13g2_a22oi_1``     1
``sg13g2_o21ai_1``     1                            1
``sg13g2_mux2_1``      1                            1
``sg13g2_xor2_1``      1                            1
``sg13g2_xnor2_1``     1
``sg13g2_sdfrbpq_1``   3                            2                            2
``sg13g2_tielo``       5                            4                            2
``sg13g2_tiehi``       1                            1                            1
Cells                  24                           18                           10
=====================  ===========================  ===========================  ============================

A station group holds repeaters and flops first, because that is what a
bus needs. It can give a control bit of a bus (a valid, a first or an
apply) or two data bits a retiming register, or repeat a few bits. A whole
data bus (12 to 34 bits) cannot gain a register by metal alone, since that
would take a few hundred flops at the stations, about a tenth of the top's
cells.

Number and places
^^^^^^^^^^^^^^^^^

In the partition, one group stands at the centre of the cells of each
control block named above. A group that falls within 50 um of an earlier
one on the same clock is left out, because the two blocks' cells are
interleaved there (``g_stats`` is served by the group of ``u_shot``). A
3 by 3 grid over the core then adds a group at each point that lies
neither within an SRAM's halo nor within 150 um of a control group. The
grid pitch of about 340 by 306 um keeps every cell within about 230 um of a
group, where a new Metal3 or Metal4 wire adds well under 0.1 ns at the
slow corner. This gives 12 groups of 24, or 288 cells, 1.3% of the
partition's 22,721 placed standard cells, which is at the low end of the
usual 1 to 2% because the datapath needs none.

At the top, the three control groups stand at the centres of their
blocks. The nine station groups stand where the bus plan's buses turn or
branch (Sorrento-XTC bus plan, Buses): at the exchange registers in c01,
c12 and c23, in the west strip beside ``u_part1``, at the corner of the
west and south strips, in the south strip at the feet of c12 and c23, in
the east strip beside ``u_part3`` and in the north strip above
``u_part0``. The west strip's group stands beside ``u_part1`` rather than
at the mouth of c01, because the global route ran over capacity on the
east-west layers at the mouth once a group stood there. This gives 144 cells,
2.1% of the top's 6,885 placed standard cells (the partitions' own not
counted). The figure is at the high end because every station needs its
own repeaters and flops: a bus can gain one only where a group stands.

The partition's spares are in all four copies. Every spare's instance name
is ``spare_GROUP_INDEX``, and runs/spare_cells_xtc_partition.csv and
runs/spare_cells_sorrento_xtc.csv list each spare with its cell, its
lower-left corner and its group, as routed.

Clock, reset, scan and dont_touch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A spare flop takes its clock from the tree but takes no part in its
balancing. In release 1.1 the tree builder took the spare flops as sinks
like any register, and the station groups in the east and north strips
stand 1,000 to 1,100 um from any other sink of ``clk``. The tree was
built three levels deeper to reach them, and every sink, the partitions'
clock pins among them, arrived some 0.7 ns later (Margin trace, Clock tree
of the top). Three ways of clocking a spare were weighed:

=============================  ==========================================  ==========================================
Choice                         Cost to the layout                          Cost to a later fix
=============================  ==========================================  ==========================================
Sink of the tree, balanced     sets the tree's insertion where a group     none, the flop is clocked like its
                               stands far from other sinks                 neighbours
Sink left out of balancing     a few buffers and one clock net a group     the flop's clock arrives earlier or later
                                                                           than its neighbours', and a fix is timed
                                                                           with that arrival
Group moved beside sinks       none                                        a station no longer stands where its bus
                                                                           turns, so a retimed bit takes a detour
Clock pin tied until a fix     none                                        the fix must route a clock wire from the
                                                                           tree, up to 1.1 mm for a station, and
                                                                           balance it by hand
=============================  ==========================================  ==========================================

Every spare flop is a sink left out of balancing. Its clock pin is taken
off before the tree is built (stage ``4_cts``) and hung on the tree
afterwards. Each group takes the tree net nearest to it that has room
under the fanout limit of 8, with a level's distance counted as 60 um,
and a chain of ``sg13g2_buf_8`` buffers from that net to the group's
flops. The chain has one buffer for each level that the net lies above
the registers' leaf nets, and at least one for every 200 um to the group,
with the buffers spread along the way, so that a far group's clock pins
keep a sharp edge. The flops of a near group then arrive within a few
tenths of a nanosecond of their neighbours. The far station groups (east,
north and the south strip) arrive well apart from any register, and a fix
that uses one of their flops must be timed with that arrival, for which a
station's own buffers can add delay. The buffers and nets are named
``clock_spare_GROUP_N``.

Since release 1.3 each chain starts with a clock gate (sg13g2_slgcp_1,
``clock_spare_GROUP_gate``) beside the tree net, whose enable a tie-low
cell holds shut and whose test enable is ``scan_en``. Unused spare flops
and their chains then take no clock in functional mode, which saved
0.40 mW in each partition and 0.89 mW at the top of release 1.2's power
(Power trace of release 1.2). A fix that takes a spare flop into use
connects its group's gate enable to a tie-high net as well, a metal
change. The gate adds about 0.15 ns to the group's arrival at the slow
corner, which the fix times with the rest. The flops' reset pins are tied high and their
data, scan data and scan enable low. The flops are not dont_touch,
because a dont_touch flop stops the tree builder. The gates and the tie
cells are dont_touch, with the tie nets, so that repair neither resizes
nor removes them.

Making a metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^^

A fix starts from the routed database of the release that it changes,
which ``make`` still builds from that release's sources, and changes no
base layer. The RTL, the reference model and the bench take the fix as
patches applied to a copy in build/, so that the release's own
sources stay as they were, and the patched RTL is synthesized there as the
reference of the equivalence check. A scripted stage finds the cells of
the changed logic by their registers, checks them, takes the nearest free
spare of a fitting kind, lifts dont_touch for the edit, moves the spare's
inputs from its tie nets to their signals and its output to the load, and
routes only the nets whose pins changed again, by an incremental global
route and the detailed route. A fix that needs a hold or slew repair
builds it from spares too. The change gets a sign-off configuration of its
own, whose frozen check starts from the rebuilt release and keeps ports,
pins, pin order, outline, base layers and clock tree, with the cells
added, removed, moved and resized held at 0 and the nets rerouted at the
count that the fix plans. Release 1.4 was made this way (Sorrento-XTC
release notes, Release 1.4). Its patches, stage and configuration stay at
its own commit (``5ea3dcd``), from which it is built. From release 2.0 its
change is part of the RTL, the model and the cases.

The spare flops stay off the scan chains. On a chain a spare's output
would drive the next flop's scan input, so it would no longer be open, and
the chains' lengths and order, which the scan shift simulation and the
tester's patterns count, would change with every fix. A fix that takes a
spare flop into use links it into the nearest chain by metal: its scan
input from a neighbour on the chain and its scan enable from the
``scan_en`` tree. The chain checks of the flow and the scan rules leave
out every flop named ``spare_*``, after checking that it is tied and its
output open.

Budgets
-------

The partition's port budgets, one set for all four positions, are derived in
the budgets document (doc/budgets.rst). The top's port budgets are the
specification's.
