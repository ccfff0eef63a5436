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
release 3.1's (run R14).

=================  ======  ====================  ====================
Level              Corner  ``clk`` (ns)          ``ring_clk`` (ns)
                           early, late           early, late
=================  ======  ====================  ====================
``xtc_partition``  slow    1.022362, 1.129979    0.573323, 0.633673
``xtc_partition``  typ     0.652142, 0.720789    0.362545, 0.400707
``xtc_partition``  fast    0.441312, 0.487765    0.241412, 0.266824
``sorrento_xtc``   slow    1.836254, 2.029544    1.635018, 1.807125
``sorrento_xtc``   typ     1.192868, 1.318432    1.067801, 1.180201
``sorrento_xtc``   fast    0.826088, 0.913045    0.745865, 0.824377
=================  ======  ====================  ====================

For example, the partition's ``smp_data`` budget of 4.6 ns at the slow
corner becomes an input delay of 5.729979 ns (``-max``) and 0.922362 ns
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
3.1's hand-off (run R14). A new layout changes them, so the views
themselves are the reference.

=============  ============  ============  ============  ============
Level          Clock         slow (ns)     typ (ns)      fast (ns)
=============  ============  ============  ============  ============
sorrento_xtc   ``clk``       1.68 to 2.24  1.11 to 1.45  0.78 to 0.99
sorrento_xtc   ``ring_clk``  1.42 to 1.67  0.94 to 1.10  0.66 to 0.78
xtc_partition  ``clk``       0.99 to 1.20  0.65 to 0.78  0.44 to 0.53
xtc_partition  ``ring_clk``  0.48 to 0.69  0.32 to 0.45  0.22 to 0.30
=============  ============  ============  ============  ============

The top's port delays count from the mean clock arrival at its registers,
not from the clock port, so a chip register that drives or samples the
block must be clocked about one insertion delay after the block's clock
port. A chip clock tree that takes the insertion delay from the models
balances them so.

Inside the top, the tree delivers ``clk`` to the four partitions' clock
pins as below, from flat timing of run R14 (``make flat-grades``), early
and late, the same at both grades. The clock stage after routing puts up
to three buffers in front of each pin, so that every copy's port registers
meet the top's within the budgets. The worst skew between a top register
and a partition register across a partition pin is 0.100 ns (``u_part2``,
``nbr_out_lo[8]``) at both grades, against 0.150 ns at 7.5 ns and 0.133 ns
at 6.666 ns.

===========  =================  =================  =================
Pin          slow (ns)          typ (ns)           fast (ns)
===========  =================  =================  =================
``u_part0``  0.885 to 0.978     0.588 to 0.650     0.420 to 0.464
``u_part1``  0.863 to 0.953     0.570 to 0.630     0.404 to 0.447
``u_part2``  0.878 to 0.970     0.595 to 0.657     0.431 to 0.477
``u_part3``  0.882 to 0.975     0.597 to 0.660     0.430 to 0.476
===========  =================  =================  =================

Release 1.0 had 1.08 to 1.22 ns at the slow corner, release 1.1 1.72 to
1.92 ns, where the spare flops had set the tree's insertion, release 1.2
1.22 to 1.42 ns, release 1.3 1.03 to 1.19 ns and releases 2.0 and 2.1
0.94 to 1.13 ns, and release 3.0 1.46 to 1.65 ns behind three buf_4 at
each pin. Release 3.1's top tree is about 0.4 ns shorter, and the clock
stage puts one buffer in front of each pin (buf_4 at ``u_part0`` to
``u_part2``, adding 0.13 to 0.14 ns, and buf_16 at ``u_part3``, adding
0.10 ns).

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
xtc_partition  12      288         1.34% of 21,460 (in each copy)
sorrento_xtc   12      144         2.10% of 6,866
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

The figures below are those of the layout of release 3.1 (run R14),
from each level's own global route (``make route-headroom``). Both routes
end with no overflow. A new layout changes them, so the report of that
layout is the reference.

===========  ===========  ================================  ======  ======  ======  ======  ======  =========  =====  ======  ========  ========
Region       Runs         Tightest gcell (um)               Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  Along  Across  At        Overflow
===========  ===========  ================================  ======  ======  ======  ======  ======  =========  =====  ======  ========  ========
west strip   north-south  72.0, 64.8 to 79.2, 72.0          0       0       0       0       0       0          0      106     y 72.0    0
south strip  east-west    72.0, 50.4 to 79.2, 57.6          0       2       1       0       2       1          3      116     x 86.4    0
north strip  east-west    597.6, 1980.0 to 604.8, 1987.2    2       13      8       13      5       1          15     92      x 597.6   0
c01          east-west    100.8, 993.6 to 108.0, 1000.8     0       12      0       12      0       0          0      20      x 266.4   0
c12          north-south  1130.4, 972.0 to 1137.6, 979.2    3       4       15      0       15      0          4      56      y 957.6   0
c23          north-south  2203.2, 792.0 to 2210.4, 799.2    0       0       7       0       11      0          0      21      y 799.2   0
east strip   north-south  3290.4, 972.0 to 3297.6, 979.2    6       5       13      4       10      0          9      227     y 972.0   0
top region   east-west    2174.4, 993.6 to 2181.6, 1000.8   0       9       5       11      2       1          7      3480    x 1332.0  0
top region   north-south  1303.2, 1504.8 to 1310.4, 1512.0  0       1       7       0       9       1          2      3312    y 1137.6  0
===========  ===========  ================================  ======  ======  ======  ======  ======  =========  =====  ======  ========  ========

c01 is the tightest: a fix that runs along it has 20 free tracks across
it at its tightest place (x 266.4 um), against 21 along c23 and 56 along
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

Every group has free tracks beside it, at its tightest gcell: on Metal3
and Metal5 alone for the partition's group ``grid01`` (1 and 5 tracks), on
Metal4 and Metal5 alone for ``grid00``, ``grid21`` and ``ring`` (1 to 5
tracks), and on more layers for every other group. So none needed to be
moved. In the partition, Metal1 to Metal3 show no free track beside most
groups, since the flow holds back 0.5 to 0.6 of them. A
fix there takes Metal4 and Metal5 beyond its pins, and the share held back
on the lower layers.

The tables are those of release 3.1 (run R14). Every spare of both
levels is free, and the four spares that release 2.1 used returned to the
pool with the new layout.

``sorrento_xtc``:

===========  =====  ================================  ==============  ======  ======  ======  ======  ======  =========  ========
Group        Cells  Box (um)                          Gcells          Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  Overflow
===========  =====  ================================  ==============  ======  ======  ======  ======  ======  =========  ========
c01          10     724.8, 1009.3 to 755.0, 1016.8    28 (0 blocked)  0       9       5       9       3       0          0
c12          10     1117.4, 430.9 to 1143.8, 446.0    25 (5 blocked)  0       4       10      5       8       0          0
c23          10     2192.6, 404.5 to 2219.0, 419.6    30 (5 blocked)  0       1       0       1       0       0          0
commit       18     1279.2, 1349.5 to 1322.9, 1368.4  54 (0 blocked)  0       3       8       2       8       0          0
east         10     3293.8, 525.4 to 3324.0, 533.0    35 (0 blocked)  0       9       11      8       9       0          0
north        10     584.2, 1976.9 to 614.4, 1984.5    28 (0 blocked)  2       9       8       9       5       0          0
ring         18     1310.4, 1406.2 to 1353.6, 1436.4  56 (0 blocked)  0       3       6       3       6       0          0
south_c12    10     1122.2, 30.2 to 1152.0, 37.8      28 (0 blocked)  1       5       7       4       6       0          0
south_c23    10     2194.6, 26.5 to 2230.1, 37.8      40 (0 blocked)  0       5       8       5       6       0          0
update       18     1433.3, 1156.7 to 1477.9, 1168.0  45 (0 blocked)  0       6       7       3       6       0          0
west         10     28.3, 525.4 to 59.5, 533.0        40 (0 blocked)  0       2       9       1       7       0          0
west_corner  10     17.8, 60.5 to 77.8, 86.9          71 (6 blocked)  0       0       0       0       0       0          0
===========  =====  ================================  ==============  ======  ======  ======  ======  ======  =========  ========

Spare groups of ``xtc_partition`` (shares held back: Metal1 0.5, Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15).

========  =====  ============================  ===============  ======  ======  ======  ======  ======  ========
Group     Cells  Box (um)                      Gcells           Metal1  Metal2  Metal3  Metal4  Metal5  Overflow
========  =====  ============================  ===============  ======  ======  ======  ======  ======  ========
active    24     359.0, 257.0 to 422.9, 272.2  60 (0 blocked)   0       1       1       2       2       0
banks     24     496.8, 502.7 to 553.9, 514.1  50 (0 blocked)   0       1       3       8       5       0
coef      24     651.4, 589.7 to 711.8, 604.8  55 (0 blocked)   0       1       4       4       6       0
grid00    24     148.3, 155.0 to 208.8, 170.1  55 (0 blocked)   0       0       0       2       1       0
grid01    24     147.4, 461.2 to 209.3, 476.3  60 (0 blocked)   0       0       1       0       5       0
grid02    24     111.8, 748.4 to 226.1, 767.3  114 (0 blocked)  0       1       1       6       5       0
grid11    24     481.9, 461.2 to 549.1, 476.3  65 (0 blocked)   0       1       1       4       6       0
grid20    24     815.0, 162.5 to 897.1, 177.7  70 (0 blocked)   0       0       2       7       5       0
grid21    24     830.9, 461.2 to 889.0, 476.3  55 (0 blocked)   0       0       0       4       5       0
readback  24     873.6, 680.4 to 938.9, 695.5  60 (0 blocked)   0       0       1       6       5       0
ring      24     319.7, 260.8 to 378.7, 275.9  55 (0 blocked)   0       0       0       4       2       0
shot      24     668.6, 672.8 to 725.8, 688.0  55 (0 blocked)   0       1       1       4       4       0
========  =====  ============================  ===============  ======  ======  ======  ======  ======  ========

Not covered
-----------

The hand-off holds no chip grid and no check of the block against one.
The top's models time the partitions through their models, so paths inside
a partition are left out, and only flat timing covers them. The views are
read back around a single instance of each level, not in a chip.
