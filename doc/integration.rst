Sorrento-XTC integration notes
==============================

Sorrento-XTC is delivered as one hard macro, ``sorrento_xtc``, which holds
the four copies of the partition ``xtc_partition``. The chip places only the
top level. The partition's own views come with it, for flat timing and
simulation of the whole block and for checks of a single copy.

``make handoff`` builds both levels to GDS where needed and copies their
views into ``build/handoff/sorrento_xtc/`` and ``build/handoff/xtc_partition/``.
A folder is written again only when the content of one of its sources has
changed. Each folder lists the SHA-256 sum of every file in
``sha256sums.txt``. The views are then read back as the chip would use
them, and ``make handoff`` fails if any of them does not read cleanly.
What was read stands in ``read_views.txt`` in each folder, the slack of
the constraints against the sign-off's in ``sdc_slack.txt``, and the
reading is described in the record Hand-off views read back.

Hand-off files
--------------

The block has two grades of the core clock on one layout: the standard
grade at 133.33 MHz (7.5 ns) and the fast grade at 150 MHz (6.666 ns). The
layout's views (GDS, LEF, netlist and parasitics) stand once in each
level's folder. The timing models and the constraints depend on the grade
and stand in the level's subfolders ``standard/`` and ``fast/``. A chip of
either grade takes the level's folder and the subfolder of its grade, and
the top's models of a grade already assume the partition's of the same
grade. Every file name starts with the level's name (``LEVEL``), and
``sha256sums.txt`` in the level's folder lists every file, those of the
subfolders included.

=========================  ======================================================
File                       Contents
=========================  ======================================================
``LEVEL.gds``              Final layout with fill. The top's file holds the
                           partition's cell once, placed four times.
``LEVEL.lef``              Abstract with the outline, the signal and supply
                           pins and the obstructions.
``GRADE/LEVEL.slow.lib``,  Timing model of one corner at the grade's core
``GRADE/LEVEL.typ.lib``,   period, with the level's clock tree in every arc.
``GRADE/LEVEL.fast.lib``
``LEVEL.v``                Final netlist. The top's netlist instantiates
                           ``xtc_partition``, whose module is the partition's
                           netlist. Supplies are not ports.
``LEVEL.slow.spef``,       Parasitics extracted from the final layout.
``LEVEL.typ.spef``,
``LEVEL.fast.spef``
``GRADE/LEVEL.MODE.``      Constraints of one sign-off mode (``func``,
``CORNER.sdc``             ``shift``) at one corner (``slow``, ``typ``,
                           ``fast``) at the grade, in plain SDC. Six files for
                           each level and grade.
=========================  ======================================================

The corners are those of the kit's libraries.

======  ===============  ===============
Corner  Cells            SRAMs
======  ===============  ===============
slow    1.08 V, 125 C    1.08 V, 125 C
typ     1.20 V, 25 C     1.20 V, 25 C
fast    1.32 V, -40 C    1.32 V, -55 C
======  ===============  ===============

Each timing model is written from the final layout in a session of its
own, with only its corner's libraries and parasitics loaded, because with
several corners loaded a fast model takes the slow clock-to-output times.
The cells are timed with the platform's copy of the cell library, which
the sign-off reads, and not with the kit's copy that the layout repairs
with.
The top's models read the partition's models of the same corner. Clocks
are propagated. The constraints are read without their ``set_driving_cell``
lines, since the model would count the port driver into every arc and the
chip would add its own driver again. The router warns that a model leaves
out path exceptions with ``-through`` or ``-to``. Here those are the
bounds between ``clk`` and ``ring_clk``, so a model is tighter than the
constraints on any port path that crosses between the clocks.

The parasitics are extracted by OpenROAD from the final DEF, with the
via resistance of the technology LEF, as the sign-off extracts them. The
kit's rules hold one nominal model, so the slow file gives every
capacitance 1.12 times and the fast file 0.88 times (the spread of the
kit's max and min rule sets), and the typical file the nominal value.

The constraints are written by ``scripts/handoff_sdc.tcl`` from the
committed constraints of each mode, which the sign-off also reads. Each
mode is read as the sign-off reads it, with the variables of that mode in
the sign-off configuration, on the routed netlist with one corner's
parasitics and Liberty, and the timer writes the result. In ``func`` the
variable ``hold_test_inputs`` is 1, so the file holds ``scan_en`` and
``test_mode`` low by case analysis. Apart from their comments, the files
hold SDC commands and object queries only, with no ``source`` line,
variable, expression, file name or path. Each is read with the netlist,
Liberty and parasitics of its own corner, and propagates the clocks
itself.

The committed constraints place the port budgets at the mean clock arrival
of the level's registers, through the sign-off command's SDC procedures,
which name the register clock pin nearest that mean as the reference pin
of each port delay. OpenSTA times a port delay with a reference pin from
that pin's clock arrival on the same side as the path, so a ``-max`` delay
counts from the late arrival and a ``-min`` delay from the early one, both
with the 5% derates of the constraints. The hand-off files add that
arrival to every input delay and subtract it from every output delay, so
that each delay counts from the clock's edge at its source port. The
arrival changes with the corner, and a file that counted from one arrival
would be wrong at the other corners, so each corner has a file of its own.
The first lines of each file name the reference pins and their arrivals.
The arrivals are the same in both modes and at both grades. Those below are
release 3.2's (run R18).

=================  ======  ====================  ====================
Level              Corner  ``clk`` (ns)          ``ring_clk`` (ns)
                           early, late           early, late
=================  ======  ====================  ====================
``xtc_partition``  slow    1.020733, 1.128179    0.709152, 0.783799
``xtc_partition``  typ     0.650670, 0.719161    0.452015, 0.499596
``xtc_partition``  fast    0.440103, 0.486430    0.309525, 0.342107
``sorrento_xtc``   slow    2.144824, 2.370595    1.539433, 1.701479
``sorrento_xtc``   typ     1.378238, 1.523316    0.965491, 1.067121
``sorrento_xtc``   fast    0.941427, 1.040525    0.641260, 0.708760
=================  ======  ====================  ====================

For example, the partition's ``smp_data`` budget of 4.6 ns at the slow
corner becomes an input delay of 5.728179 ns (``-max``) and 0.920733 ns
(``-min``, from the budget of -0.1 ns). These numbers belong to the routed
layout of the release, and ``make handoff`` writes the files again for a
new layout.

``make handoff`` reads every file back in OpenSTA with only the hand-off
netlist, parasitics and Liberty, the kit's SRAM Liberty and the flow
platform's copy of the cell Liberty, which the sign-off reads, and at the
top the partition's hand-off Liberty. The worst setup slack (register and
output paths) and the worst hold slack of each mode and corner must then
agree with the sign-off's within 1 ps, and the recovery and removal slack
is compared in the same way.

Outline and pins
----------------

The top's outline is an L in a bounding box of 3352.32 by 1995.84 um. A
notch of 1117.44 by 997.92 um is cut from its northeast corner (from x
2234.88 um and y 997.92 um) for the laser-trigger timing block. The
abstract obstructs Metal1 to TopMetal1 over the L only and gives the same
polygon on the overlap layer as the footprint, so the notch and all of
TopMetal2 stay free for the chip. The abstract writer blocks the whole
bounding box on every layer, TopMetal2 included, so the flow writes the
obstructions again from the die outline.

Signal pins are 0.72 um deep from the edge and of the layer's minimum
width. Their exact places are in the LEF.

=================  ===================================  ======  ================================
Edge               Extent (um)                          Layer   Ports
=================  ===================================  ======  ================================
West               x 0, whole edge                      Metal3  ``corr_valid``, ``corr_data``
South              y 0, whole edge                      Metal2  ``det_valid``, ``det_first``,
                                                                ``det_data``
Notch, west edge   x 2233.95 to 2234.67, y 1494.68 to   Metal3  ``strobe_adapt``,
                   1496.56                                      ``strobe_shot``
North, west arm    y 1995.84, x 80.16 to 1115.36        Metal2  ``clk``, ``rst_n``,
                                                                ``ring_clk``, ``ring_rst_n``,
                                                                ``scan_en``, ``test_mode``,
                                                                ``scan_in``, ``scan_out``
North, top region  y 1995.84, x 1115.36 to 2234.88      Metal2  ``ring_in_valid``,
                                                                ``ring_in_data``,
                                                                ``ring_out_valid``,
                                                                ``ring_out_data``
=================  ===================================  ======  ================================

The two strobe pins are placed by hand halfway between two Metal5 mesh
straps, with their centre lines on Metal3 tracks. The router counts the
notch as an obstruction, so each pin stands 0.21 um (the Metal3 spacing)
inside the notch edge and the router reports no violation. The chip's wire
must therefore cross that 0.21 um on Metal3 from the notch to reach each
strobe pin.

The partition's pins and their edges are listed in the interface
description (Sorrento-XTC interface, Partition ports). They lie on Metal3
on the west and east edges and on Metal2 on the south edge.

Supplies
--------

Both levels have one supply, VDD, and one ground, VSS. The supply pins of
each level are upright TopMetal1 straps 2.2 um wide. Neither level draws
anything on TopMetal2, which is the chip grid's.

Inside the partition, Metal1 rails join Metal5 straps, which also cross the
SRAMs' Metal4 supply pins, and the Metal5 straps join the TopMetal1 straps.
The TopMetal1 straps run from edge to edge.

=============  ======  ===================================  ============
Level          Net     Straps, x of the centres (um)        Length (um)
=============  ======  ===================================  ============
xtc_partition  VDD     14, at 26.88 + 76.8 k                933.66
xtc_partition  VSS     13, at 65.28 + 76.8 k                933.66
=============  ======  ===================================  ============

The top's TopMetal1 straps continue the partitions' columns, 76.8 um apart,
across the south strip, c01, the north strip and the top region. Each of
the west strip, c12, c23 and the east strip has straps of both nets along
its length. Metal5 straps join them to the rails of the top's rows. The
pins of the top are the straps below. The short pieces that carry each
strap on to a partition's edge, where the two abut, are wires and not
pins.

======================  =====================  ====  ====
Run                     y (um)                 VDD   VSS
======================  =====================  ====  ====
South strip             3.15 to 57.50          42    39
c01                     997.29 to 1028.96      14    13
North strip             1968.75 to 1992.69     14    13
Top region              997.29 to 1992.69      14    13
West strip, c12, c23    3.15 to 1992.69        4     4
East strip              3.15 to 996.28         2     2
======================  =====================  ====  ====

The partitions take their supply from the top's straps at their north and
south edges. The IR-drop limit is split between the levels in the
implementation plan (Sorrento-XTC implementation plan, Layers and power).

The chip grid is assumed to run TopMetal2 straps east-west at a pitch of
100 um for each net, and to land on every TopMetal1 pin of the top that it
crosses. The runs in c01 and in the north strip are 31.7 and 23.9 um long,
so a regular pitch can miss them, and the chip grid must put one strap of
each net over the south strip, over c01 and over the north strip.

The sign-off of each level is fed where its supply comes from. The
partition is fed at both ends of each of its 27 straps, where the top's
straps meet them, and the top at every landing of the assumed chip grid on
its pins (310 points on VDD and 289 on VSS), or at the middle of a pin
that a 100 um pitch misses. scripts/power_sources.py writes these points
into the sign-off configurations from the routed layouts, and ``make
signoff`` checks them against the layouts.

Clock insertion delays
----------------------

The timing models carry the clock tree of each level as its earliest and
latest arrival at a register (``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin). The figures below are the
rising edge at an input transition of 0.0966 ns, the tables' fourth point,
read by scripts/clock_insertion.py from the fast grade's views of release
3.2's hand-off (run R18). A new layout changes them, so the views
themselves are the reference.

=============  ============  ============  ============  ============
Level          Clock         slow (ns)     typ (ns)      fast (ns)
=============  ============  ============  ============  ============
sorrento_xtc   ``clk``       2.15 to 3.07  1.39 to 1.96  0.94 to 1.33
sorrento_xtc   ``ring_clk``  1.44 to 1.72  0.94 to 1.09  0.65 to 0.73
xtc_partition  ``clk``       1.02 to 1.22  0.65 to 0.79  0.44 to 0.55
xtc_partition  ``ring_clk``  0.76 to 0.88  0.50 to 0.58  0.34 to 0.40
=============  ============  ============  ============  ============

The top's port delays count from the mean clock arrival at its registers,
not from the clock port, so a chip register that drives or samples the
block must be clocked about one insertion delay after the block's clock
port. A chip clock tree that takes the insertion delay from the models
balances them so.

Inside the top, the tree delivers ``clk`` to the four partitions' clock
pins as below, from flat timing of run R18 (``make flat-grades``), early
and late, the same at both grades. The clock stage after routing puts up
to three buffers in front of each pin, so that every copy's port registers
meet the top's within the budgets. The worst skew on ``clk`` between a top
register and a partition register across a partition pin is 0.082 ns
(``u_part2``, ``rb_data[13]``) at both grades, against 0.150 ns at 7.5 ns
and 0.133 ns at 6.666 ns.

===========  =================  =================  =================
Pin          slow (ns)          typ (ns)           fast (ns)
===========  =================  =================  =================
``u_part0``  1.196 to 1.322     0.787 to 0.870     0.549 to 0.607
``u_part1``  1.155 to 1.276     0.750 to 0.829     0.519 to 0.574
``u_part2``  1.154 to 1.275     0.765 to 0.846     0.544 to 0.602
``u_part3``  1.176 to 1.299     0.767 to 0.848     0.535 to 0.592
===========  =================  =================  =================

Release 1.0 had 1.08 to 1.22 ns at the slow corner, release 1.1 1.72 to
1.92 ns, where the spare flops had set the tree's insertion, release 1.2
1.22 to 1.42 ns, release 1.3 1.03 to 1.19 ns and releases 2.0 and 2.1
0.94 to 1.13 ns, and release 3.0 1.46 to 1.65 ns behind three buf_4 at
each pin. Release 3.1's top tree was about 0.4 ns shorter, and its pins had
0.86 to 0.98 ns behind one buffer each (buf_4 at ``u_part0`` to
``u_part2``, adding 0.13 to 0.14 ns, and buf_16 at ``u_part3``, adding
0.10 ns). In release 3.2 the clock stage again puts one buffer in front of
each pin, a buf_16 at ``u_part0`` and ``u_part3`` (0.139 ns each) and a
buf_4 at ``u_part1`` and ``u_part2`` (0.120 and 0.131 ns).

The spare flops arrive outside the tree's balancing, behind a gate per
group that a tie cell holds shut in functional mode, so the sign-off's
timing sees no clock at them. Every spare of both levels is free.

Resets and test mode
--------------------

Both resets are raw, active-low ports. Each level has its own reset
synchronisers, so the chip needs no synchroniser of its own in front of
the ports.

==============  ==============================  =========================================
Port            In operation                    In scan test
==============  ==============================  =========================================
``rst_n``       low for at least 15 ns (two     held high while shifting
                ``clk`` cycles), asserted at
                any time
``ring_rst_n``  low for at least 160 ns (four   held high while shifting
                ``ring_clk`` cycles), asserted
                at any time
``ring_clk``    runs during a ring reset, and   40 ns
                at 40 ns while any frame is
                in the ring, and may stop
                only when the ring holds none
``test_mode``   low, static                     high, which bypasses every reset
                                                synchroniser
``scan_en``     low                             high to shift, which also opens every
                                                clock gate
==============  ==============================  =========================================

A reset takes effect at once when its port falls and is released on the
second rising edge of its own clock after the port rises. The ring
configuration's staging registers are the exception: they return to their
defaults at the third ``ring_clk`` edge after ``ring_rst_n`` falls, so that
a commit being copied never sees them change. The core reset is also
synchronised into the ring domain, and the core side sees a ring reset as
its request falling, so a reset of one domain alone drops a pending commit
(Sorrento-XTC specification, Clocks and resets). The assertion paths are not timed to a clock. The top bounds them
at 7.5 ns from its ports, the partition at 5.0 ns from its pins, and
neither has a hold check.

Scan shift runs both clocks at 40 ns. The ten chains keep to one clock
each and are mapped to ``scan_in`` and ``scan_out`` as the interface
description gives (Sorrento-XTC interface, Top-level ports). Chain k (0 to
3) is ``u_part<k>``'s core chain, chain 4 + k its ring chain, chain 8 the
top's core chain and chain 9 the top's ring chain.

Port budgets
------------

The top's input and output delays are the block's requirements, which the
top's locked sign-off limits hold.

=====================================  ========  ==================
Ports                                  Clock     Delay
=====================================  ========  ==================
``corr_valid``, ``corr_data``          clk       4.1 ns in
``strobe_shot``, ``strobe_adapt``      clk       3.4 ns in
``det_valid``, ``det_first``,          clk       3.0 ns out
``det_data``
``ring_in_valid``, ``ring_in_data``    ring_clk  18 ns in
``ring_out_valid``, ``ring_out_data``  ring_clk  18 ns out
``scan_en``, ``test_mode``             clk       20% of the period
``scan_in``, ``scan_out``              chain's   20% of the period
                                       clock
=====================================  ========  ==================

The minimum delay of every top port is 0. Inputs are driven by
``sg13g2_buf_4`` and outputs carry 20 fF.

The partition's budgets, one set for all four positions, are derived in
the partition budgets document (Partition port budgets, Budgets), and the
partition's sign-off configuration holds its layout to them. Flat timing
of the whole block checks them in each position on the routed design
(Sorrento-XTC bus plan, Checks).

Spare cells
-----------

Both levels hold groups of spare cells, so that a later logic fix can be
made in the metal layers alone. The implementation plan derives their mix,
number and places (Sorrento-XTC implementation plan, Spare cells), and
runs/spare_cells_xtc_partition.csv and runs/spare_cells_sorrento_xtc.csv
list every spare as routed: instance, cell, lower-left corner in the
level's own coordinates, group, and whether a fix has used it (a spare
with a pin on a signal net other than its group's tie nets). Every spare is named
``spare_GROUP_INDEX``. Its inputs are tied by the group's tie cells
(``sg13g2_tielo``, and ``sg13g2_tiehi`` on a flop's ``RESET_B``) and its
output is open. The flops take their group's clock (``clk``, or
``ring_clk`` in the groups named ``ring``) from the tree, through a chain
of buffers named ``clock_spare_GROUP_N`` that lies outside the tree's
balancing, so their clock arrives apart from their neighbours' (table
below), and they are on no scan chain. A fix that takes a spare flop must link it into the
nearest chain of its clock and keep the scan shift simulation passing.

=============  ======  ==========  ===================================
Level          Groups  Spares      Share of placed standard cells
=============  ======  ==========  ===================================
xtc_partition  12      288         1.34% of 21,549 (in each copy)
sorrento_xtc   12      144         2.15% of 6,706
=============  ======  ==========  ===================================

A fix can only take tracks that the routed layout leaves free, and those
are judged from the global route of each level (stage
``5_1_global_route``).

The global route divides a level into gcells 7.2 um square (the last row
and column are larger). For each gcell and routing layer it keeps the
tracks that cross from the gcell into its neighbour in the layer's
direction (east on Metal1, Metal3 and Metal5, north on Metal2, Metal4 and
TopMetal1) and how many of them its wires take. The free tracks are that
capacity less that usage, after the share of every layer that the flow
holds back for the detailed route. Partitions, macros, supply wires and
other obstructions count as used. The partition routes on Metal1 to
Metal5 and the top on Metal1 to TopMetal1.

=========  ===========  ==================  =================
Layer      Direction    Share held back,    Share held back,
                        ``xtc_partition``   ``sorrento_xtc``
=========  ===========  ==================  =================
Metal1     east-west    0.5                 0.5
Metal2     north-south  0.60                0.1
Metal3     east-west    0.5                 0.1
Metal4     north-south  0.10                0.1
Metal5     east-west    0.15                0.1
TopMetal1  north-south  not routed          0.1
=========  ===========  ==================  =================

A free track is therefore free to the global route, and the detailed
route of a fix still has the share held back, which in the partition is
most of Metal2 and half of Metal3. The stored usage never exceeds the
capacity, so a gcell over capacity shows 0 free tracks, and its overflow
is given apart from the congestion report.

``make route-headroom`` writes ``build/headroom/route_headroom.rst``, whose
tables are copied below. The report fails on a missing or empty spare
list, a row without a group, a cell that the library lacks, a cell outside
the die or over a partition or macro, and on a dump that is cut short,
holds a line that it cannot read or a layer without a capacity figure, or
disagrees with the congestion report. ``make route-headroom-bad-input``
feeds each of these and passes only if every one fails.

Channels and strips
^^^^^^^^^^^^^^^^^^^

The top's table gives each channel and strip of the bus plan
(Sorrento-XTC bus plan, Channels and strips) and the top region, which is
listed once for each direction. Its columns are as follows.

===================  ==============================================================
Column               Meaning
===================  ==============================================================
Tightest gcell       The gcell with the fewest free tracks on the layers that run
                     along the region, among those centred in it
Metal1 to TopMetal1  Free tracks of each layer in that gcell
Along                Their sum over the layers that run along the region
Across               The fewest free tracks along the region, summed over every
                     gcell across its width, at any place along it
At                   Where that place lies (the gcell row or column starting there)
Overflow             Tracks over capacity in the region, from the congestion report
===================  ==============================================================

Across is what a new wire along the whole region can count on. The gcell
at each end of a region is left out of both figures, because wires turn
into the next region there and the global route closes the notch floor
above the east strip. The gcells at a channel's edges lie partly over a
partition, whose part counts as used.

The figures below are those of the layout of release 3.2 (run R18),
from each level's own global route (``make route-headroom``). Both routes
end with no overflow. A new layout changes them, so the report of that
layout is the reference.

===========  ===========  ================================  ======  ======  ======  ======  ======  =========  =====  ======  ========  ========
Region       Runs         Tightest gcell (um)               Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  Along  Across  At        Overflow
===========  ===========  ================================  ======  ======  ======  ======  ======  =========  =====  ======  ========  ========
west strip   north-south  72.0, 432.0 to 79.2, 439.2        4       0       15      0       11      0          0      112     y 93.6    0
south strip  east-west    100.8, 50.4 to 108.0, 57.6        0       0       2       0       0       0          2      116     x 100.8   0
north strip  east-west    86.4, 1965.6 to 93.6, 1972.8      2       13      11      13      5       1          18     89      x 597.6   0
c01          east-west    172.8, 993.6 to 180.0, 1000.8     0       13      2       12      0       1          2      29      x 266.4   0
c12          north-south  1130.4, 972.0 to 1137.6, 979.2    1       2       14      1       15      0          3      56      y 64.8    0
c23          north-south  2203.2, 792.0 to 2210.4, 799.2    0       0       11      0       10      0          0      23      y 820.8   0
east strip   north-south  3276.0, 972.0 to 3283.2, 979.2    5       5       14      3       13      1          9      223     y 972.0   0
top region   east-west    2181.6, 993.6 to 2188.8, 1000.8   1       7       1       10      2       1          4      3320    x 1332.0  0
top region   north-south  1123.2, 1044.0 to 1130.4, 1051.2  0       1       12      0       13      0          1      3307    y 1137.6  0
===========  ===========  ================================  ======  ======  ======  ======  ======  =========  =====  ======  ========  ========

c23 is the tightest: a fix that runs along it has 23 free tracks across
it at its tightest place (y 820.8 um), against 29 along c01 and 56 along
c12, and its tightest gcell has none along it. Single gcells with no free track on the layers along a
region mean that a fix may have to step aside by a gcell or change layer
there.

Spare groups
^^^^^^^^^^^^

The table of each level gives every spare group, with its number of
cells, the bounding box of its cells and the gcells that the box covers,
grown by one gcell on every side. Gcells whose centre lies in a partition,
in a macro or outside the die are left out and counted as blocked. For
each layer the table gives the fewest free tracks of any remaining gcell,
and the overflow of the congestion report in them. A 0 on a layer means
that some gcell beside the group has no free track on it, so a fix there
must change layer or pass that gcell on another side.

Every group of the partition has free tracks beside it, at its tightest
gcell: on Metal5 alone for ``active`` and ``grid00`` (3 tracks), on Metal4
and Metal5 alone for ``banks``, ``grid21`` and ``shot`` (2 to 6 tracks),
and on more layers for every other group. So none needed to be moved. At
the top, ``c23`` keeps a single track on Metal2 and on Metal4, and beside
``west_corner`` every layer has some gcell with no free track, as in
release 3.1. In the partition, Metal1 to Metal3 show at most two free
tracks beside any group, since the flow holds back 0.5 to 0.6 of them. A
fix there takes Metal4 and Metal5 beyond its pins, and the share held back
on the lower layers.

The tables are those of release 3.2 (run R18). Every spare of both
levels is free, and the four spares that release 2.1 used returned to the
pool with the new layout.

``sorrento_xtc``:

===========  =====  ================================  ==============  ======  ======  ======  ======  ======  =========  ========
Group        Cells  Box (um)                          Gcells          Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  Overflow
===========  =====  ================================  ==============  ======  ======  ======  ======  ======  =========  ========
c01          10     776.2, 1001.7 to 813.1, 1024.4    40 (8 blocked)  0       5       4       6       1       0          0
c12          10     1117.4, 408.2 to 1141.9, 427.1    30 (6 blocked)  0       6       10      4       8       0          0
c23          10     2192.6, 419.6 to 2219.0, 438.5    30 (5 blocked)  0       1       0       1       0       0          0
commit       18     1273.0, 1409.9 to 1327.2, 1428.8  66 (0 blocked)  0       3       6       2       6       0          0
east         10     3293.8, 525.4 to 3324.0, 533.0    35 (0 blocked)  0       9       11      7       9       0          0
north        10     584.2, 1976.9 to 614.4, 1984.5    28 (0 blocked)  0       9       9       9       6       0          0
ring         18     1309.4, 1459.1 to 1357.4, 1478.0  60 (0 blocked)  0       3       8       1       8       0          0
south_c12    10     1122.2, 30.2 to 1152.0, 37.8      28 (0 blocked)  1       6       8       6       6       0          0
south_c23    10     2193.6, 26.5 to 2233.0, 37.8      45 (0 blocked)  0       7       9       5       4       0          0
update       18     1379.5, 1156.7 to 1441.9, 1171.8  60 (0 blocked)  0       4       7       4       5       0          0
west         10     27.8, 525.4 to 59.5, 536.8        40 (0 blocked)  0       2       11      0       9       0          0
west_corner  10     20.2, 64.3 to 67.2, 86.9          70 (0 blocked)  0       0       0       0       0       0          0
===========  =====  ================================  ==============  ======  ======  ======  ======  ======  =========  ========

Spare groups of ``xtc_partition`` (shares held back: Metal1 0.5, Metal2 0.6, Metal3 0.5, Metal4 0.1, Metal5 0.15).

========  =====  ============================  ==============  ======  ======  ======  ======  ======  ========
Group     Cells  Box (um)                      Gcells          Metal1  Metal2  Metal3  Metal4  Metal5  Overflow
========  =====  ============================  ==============  ======  ======  ======  ======  ======  ========
active    24     367.7, 253.3 to 424.3, 268.4  50 (0 blocked)  0       0       0       0       3       0
banks     24     495.4, 502.7 to 558.7, 517.9  60 (0 blocked)  0       0       0       4       3       0
coef      24     659.5, 585.9 to 715.7, 601.0  55 (0 blocked)  0       0       1       5       7       0
grid00    24     151.2, 155.0 to 212.2, 170.1  55 (0 blocked)  0       0       0       0       3       0
grid01    24     151.2, 461.2 to 208.3, 476.3  50 (0 blocked)  0       0       1       4       6       0
grid02    24     123.8, 752.2 to 205.9, 767.3  70 (0 blocked)  0       0       1       5       5       0
grid11    24     491.5, 461.2 to 548.2, 472.5  44 (0 blocked)  0       2       2       6       8       0
grid20    24     823.2, 162.5 to 896.2, 181.4  78 (0 blocked)  0       0       1       4       5       0
grid21    24     828.0, 461.2 to 889.0, 476.3  55 (0 blocked)  0       0       0       2       6       0
readback  24     877.9, 672.8 to 937.4, 691.7  72 (0 blocked)  0       0       1       6       5       0
ring      24     328.8, 249.5 to 383.5, 268.4  66 (0 blocked)  0       0       1       5       4       0
shot      24     690.7, 665.3 to 754.1, 680.4  60 (0 blocked)  0       0       0       2       2       0
========  =====  ============================  ==============  ======  ======  ======  ======  ======  ========

Not covered
-----------

The hand-off holds no chip grid and no check of the block against one.
The top's models time the partitions through their models, so paths inside
a partition are left out, and only flat timing covers them. The views are
read back around a single instance of each level, not in a chip.
