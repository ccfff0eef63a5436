Sorrento-XTC bus plan
=====================

Every bus between the four partitions, the top's own registers and the
ports runs in the channels and strips of the top. No partition has
feedthrough ports, and the partition's abstract blocks every routing layer
from Metal1 to TopMetal1 over its whole outline, so no top wire may cross a
partition. This plan gives each bus its route, its registers, its layers
and the routing tracks that it takes in each channel and strip, against
that region's capacity.

The floorplan and the routes of the implementation plan (Floorplan, Bus
routes) are taken as given. Where this plan departs from them, the reason
is stated with the route.

Channels and strips
-------------------

The regions below follow from the floorplan rules for a partition outline
of 1035.20 by 933.66 um. The bus plan check reads the actual rectangles
from the layout, so a new outline moves them without a change here.

============  ===============================  =======  ===========  =======================================
Region        Extent (um)                      Width    Runs         Origin
============  ===============================  =======  ===========  =======================================
west strip    0 to 80.16, 60.48 to 1995.84     80.16    north-south  80 um rounded up to the site width
south strip   0 to 3352.32, 0 to 60.48         60.48    east-west    60 um rounded up to whole rows
north strip   80.16 to 1115.36, above          30.24    east-west    what is left above ``u_part0``
              ``u_part0``
c01           80.16 to 1115.36, 994.14 to      37.80    east-west    40 um rounded down to whole rows
              1031.94
c12           1115.36 to 1155.36, 60.48 to     40.00    north-south  the channel width
              994.14
c23           2190.56 to 2230.56, 60.48 to     40.00    north-south  the channel width
              994.14
east strip    3265.76 to 3352.32, 60.48 to     86.56    north-south  what is left east of ``u_part3``
              997.92
notch floor   2234.88 to 3265.76, 994.14 to    3.78     east-west    the core margin below the notch
              997.92
top region    1115.36 to 2234.88, 994.14 to    an area               east of ``u_part0``, west of the
              1995.84                                                notch
============  ===============================  =======  ===========  =======================================

The north strip exists because the die height is twice the south strip,
a partition and a core margin, while ``u_part0`` stands one c01 above
``u_part1``. It is 2 x 3.78 + 60.48 - 37.80 = 30.24 um high. The notch
floor lies outside the rows, so it can hold wires but no repeater. The
layout closes it to the global router, because the router would otherwise
crowd the buses of ``u_part3``'s east edge into its dozen tracks (3,230
tracks of overflow, with two nets taken across ``u_part3``). No bus uses
it.

Track capacity
--------------

Along a channel or strip only two layers run lengthwise in their preferred
direction: Metal2 and Metal4 (0.48 um pitch) in the regions that run
north-south, and Metal3 and Metal5 (0.42 um pitch) in those that run
east-west. Metal1 carries the rails. A Metal5 supply strap (1.6 um, two in
every 45.36 um) that runs along a region takes 5 tracks, its width plus
the 0.21 um spacing and half a wire on each side. The TopMetal1 pairs of
the west strip, c12, c23 and the east strip reach the rails through a
single column of via cuts at each rail, so they take no more than one
Metal2 and one Metal4 track each. The router keeps back a share of every
layer for the detailed route. At the top this is 0.15 on Metal2, 0.25 on
Metal3 and 0.15 on Metal4 and Metal5, far less than in the partition,
because the top's cells stand sparsely along its channels and need few
tracks for their pins. So the capacity is

    north-south: 0.85 x Metal2 tracks + 0.85 x Metal4 tracks

    east-west: 0.75 x Metal3 tracks + 0.85 x (Metal5 tracks - 5 per strap)

=============  ==============  ==============  ==========  ========
Region         Metal2 or 3     Metal4 or 5     Straps      Capacity
=============  ==============  ==============  ==========  ========
west strip     168             168             none        285
south strip    145             145             3           219
north strip    73              73              1           112
c01            90              90              2           135
c12, c23       84              84              none        142
east strip     181             181             none        307
notch floor    9               9               none        closed
=============  ==============  ==============  ==========  ========

A 40 um channel thus holds 142 signals north-south and about 140
east-west. TopMetal1 is not counted. In c12 and c23 its supply pair
leaves about 11 tracks at a 2.28 um pitch, which stay in reserve for the
clock trunks and any repair.

Buses
-----

Every bus runs north-south on Metal2 and Metal4 and east-west on Metal3
and Metal5, with Metal1 only at pins and TopMetal1 only where the router
chooses it. The layout's repair adds repeaters on every bit that runs
further than the slew and capacitance limits allow, in the regions that the
bit passes. A bus gets no register other than its station, and each bus
takes one cycle unless a station is named.

===============================  =======  ===========================================  ===========  ======
Bus                              Bits     Route                                        Station      Length
===============================  =======  ===========================================  ===========  ======
Input to ``u_part0``             27       west strip, straight east                    none         0.5 mm
Input to ``u_part1``             27       west strip, straight east                    none         0.5 mm
Input to ``u_part2``             27       west strip, south strip, north in c12        none         2.0 mm
Input to ``u_part3``             27       west strip, south strip, north in c23        none         2.7 mm
Exchange 0 to 1, 1 to 0          12 each  ``u_part0`` east edge, top region, c01,      one, in c01  2.0 mm
                                          west strip, ``u_part1`` west edge
Exchange 1 to 2, 2 to 1          12 each  across c12                                   one, in c12  0.5 mm
Exchange 2 to 3, 3 to 2          12 each  across c23                                   one, in c23  0.5 mm
Cleaned output of ``u_part0``    34       c01, west strip, south strip                 none         1.5 mm
Cleaned output of ``u_part1``    34 each  straight south                               none         0.1 mm
to ``u_part3``
Readback and writes,             17 + 13  top region                                   none         0.5 mm
``u_part0``
Readback and writes,             17 + 13  top region, c12                              none         0.6 mm
``u_part1``
Readback and writes,             17 + 13  top region, c23                              none         1.2 mm
``u_part2``
Readback and writes,             17 + 13  top region, c23, south strip, east strip     none         3.8 mm
``u_part3``
Ring into ``u_part0``            9        top region, north strip, west strip          none         2.0 mm
Ring ``u_part0`` to ``u_part1``  9        top region, north strip, west strip          none         2.0 mm
Ring ``u_part1`` to ``u_part2``  9 each   across c12, across c23                       none         0.1 mm
and ``u_part2`` to ``u_part3``
Ring ``u_part3`` to the top      9        east strip, south strip, c23, top region     none         3.3 mm
Strobes                          2        notch edge into the top region               none         0.5 mm
Scan chains of ``u_part0``       2 + 2    in by the north strip and the west strip,    none         1.5 mm
                                          out by the top region and the north strip
Scan chains of ``u_part1``       2 + 2    in by the north strip and the west strip,    none         2.5 mm
                                          out by c12, the top region and the north
                                          strip
Scan chains of ``u_part2``       2 + 2    in by the north strip, the top region and    none         3.0 mm
                                          c12, out by c23 and the top region
Scan chains of ``u_part3``       2 + 2    in by the north strip, the top region and    none         4.5 mm
                                          c23, out by the east strip, the south
                                          strip, c23 and the top region
Scan enable, test mode           2        buffer trees from the north edge into        none
                                          every region but the notch floor
Resets                           2        as the scan enable                           none
Clocks                           2        clock trees, as the scan enable              none
===============================  =======  ===========================================  ===========  ======

The ports of the clocks, resets, test controls and scan chains lie on the
north edge above ``u_part0``, so all of them enter through the north
strip. The ring into ``u_part0`` takes the north strip as well, which keeps
c01 for the buses that have no other way. Its source, the top's ring node,
stands in the middle of the top region, from where c01 is the shorter way,
so each bit passes two fixed buffers at the ends of the north strip. The
ring from ``u_part0``'s east pins to ``u_part1``'s west pins passes two
such buffers as well, two rows higher, and so leaves c01 to the exchange
and the cleaned samples of ``u_part0``.

The ring back from ``u_part3`` takes the south strip and c23, as the
implementation plan has it, since the notch floor is closed. That fills
c23 to 102 of its 142 tracks (below), and the ring's 3.3 mm are far inside
its 40 ns.

Tracks
------

Each region is judged at its busiest stretch, where the most buses run
side by side. The count takes every bit that runs lengthwise there, and
six for the trees of the clocks, resets and test controls.

============  ===========================  ========================================  ======  ========  ======
Region        Busiest stretch              Buses there (tracks)                      Tracks  Capacity  Margin
============  ===========================  ========================================  ======  ========  ======
west strip    between c01 and the pins of  input to ``u_part1`` to ``u_part3``       156     285       129
              ``u_part1``                  (81), exchange 0 to 1 and 1 to 0 (24),
                                           cleaned output of ``u_part0`` (34), ring
                                           ``u_part0`` to ``u_part1`` (9), scan in
                                           of ``u_part1`` (2), trees (6)
south strip   under ``u_part1``            input to ``u_part2`` and ``u_part3``      128     219       91
                                           (54), cleaned output of ``u_part0`` and
                                           ``u_part1`` (68), trees (6)
north strip   above the west end of        rings into ``u_part0`` and ``u_part1``    44      112       68
              ``u_part0``                  (18), scan in and out of all chains
                                           (20), trees (6)
c01           west of the cleaned output   exchange 0 to 1 and 1 to 0 (24),          64      135       71
              pins of ``u_part0``          cleaned output of ``u_part0`` (34),
                                           trees (6)
c12           beside the sample pins of    input to ``u_part2`` (27), exchange 1 to  61      142       81
              ``u_part2``                  2 and 2 to 1 (24), scan chains (4),
                                           trees (6)
c23           beside the sample pins of    input to ``u_part3`` (27), exchange 2 to  102     142       40
              ``u_part3``                  3 and 3 to 2 (24), readback and writes
                                           of ``u_part3`` (30), ring ``u_part3`` to
                                           the top (9), scan chains (6), trees (6)
east strip    below the readback pins of   readback and writes of ``u_part3`` (30),  41      307       266
              ``u_part3``                  ring ``u_part3`` to the top (9), scan
                                           out of ``u_part3`` (2)
notch floor   its whole length             none                                      0       closed
============  ===========================  ========================================  ======  ========  ======

c23 is the tightest channel. The readback, coefficient writes and ring of
``u_part3`` can reach its east edge only through c23, and the TopMetal1
tracks beside its supply pair are its reserve.

On the routed top of commit ``3db7102`` the check counts, at the busiest
section, 118 tracks in c01 (98 of them the buses') and 106 in c23 (88),
against 128 and 113. c01 carries more than planned, because the router
takes the ring into ``u_part0`` and part of the input bus to ``u_part3``
through it rather than through the north strip and the south strip. Both
stay within their capacity, and the detailed route is clean. The west strip's figure holds if the input registers of each
partition stand beside that partition's pins or south of them, which the
placement of the strip's registers does not enforce.

Timing
------

Every bus must keep at least 5% of its clock's period as setup slack in
func at the slow corner, counted on the worst path through any of its
nets. That is 0.375 ns on ``clk`` and 2.0 ns on ``ring_clk``. A reset is
held to the figure of its own domain. The clocks carry no data, and the
scan enable and test mode are constant in func, so none of them has a
slack.

The partition's port budgets (Partition port budgets, Budgets) leave room
for every route above in func, with one exception. The longest data route,
the readback of ``u_part3`` at 3.8 mm, needs 3.8 x 0.57 x 1.05 = 2.27 ns
of wire, 0.42 ns of setup and 0.15 ns of skew, 2.85 ns of its 5.5 ns
budget, with the figures of that document. In func the scan ports have
40% of 7.5 ns at the partition and 20% at the top, which leaves 1.5 ns for
the route, while the chains of ``u_part1`` to ``u_part3`` run up to 2.7 mm,
about 1.6 ns derated. Those budgets are reported as missed until the
constraints of the scan ports in func are changed.

Checks
------

Two make targets check the routed top against this plan and the budgets.

``make flat-timing`` times the whole block flat, in one session for each
mode (func, shift) and corner (slow, typ, fast). It reads the top's and the
partition's final netlists with the partition linked as a module, the
partition's parasitics once for each of its four instances, and the
committed constraints of the mode. The cell library and the parasitics are
those of the sign-off (Sorrento-XTC integration notes, Hand-off files), so
that a path inside a partition differs from the partition's own sign-off
only by its context. Until the top is routed, the placed top
with estimated parasitics stands in, and every report says so.

``make bus-plan`` finds each bus of the table above in the top's routed
DEF, from the partition pins or ports it serves through its repeaters to
the first register or gate, and measures its wires against the regions.

=================================  =============================================  ============================
Check                              Rule                                           Outcome
=================================  =============================================  ============================
Flat slack                         worst setup and hold slack at least 0          fails
Port budgets                       external delay seen at each partition pin,     fails on any group missed
                                   in each position, within the partition's own
                                   input or output delay, maximum and minimum
Parasitics                         no driver only partly annotated                fails
Bus nets                           every bus found, every net routed              fails
Feedthroughs                       no top wire more than 1 um inside a partition  fails
Bus slack                          at least 5% of the period, as above            fails
Route                              regions passed against the planned route       noted
Tracks                             busiest section against the capacity           noted
Stations                           station registers in the planned channel       noted
=================================  =============================================  ============================

A region counts as passed where a net of the bus runs inside it for longer
than the region is wide, and its tracks are counted across sections that
lie more than one width from either end, so that wires turning from one
region into the next do not count. The router's shares are soft limits of
the global route, so a busy section over its capacity is noted rather than
failed. ``make bus-plan-bad-input`` lowers every slack of the flat timing
by 5 ns and passes only if the bus plan check then fails.
