Routing headroom of the global route
====================================

``make route-headroom`` was run on the build of release 1.0's layout
(commit ``77d5688``, ``make route``), with a spare list made up for the
test in ``build/`` only. Its channel table is copied into the integration
notes (Sorrento-XTC integration notes, Spare cells). The spare tables of
that run stand for no real spare cells and are not recorded.

The capacity and usage come from the gcell grid that the global route
leaves in each level's ``5_1_global_route`` database, read through the
database's ``getCapacity`` and ``getUsage`` for every gcell and signal
layer. The capacity counts every track of the gcell's edge, and the usage
counts the wires together with the tracks held back by the layer shares
and those blocked by obstructions. The dump of the top's 465 by 277 gcells
takes about a second.

Cross-checks
------------

The route guides of the same databases, written with ``write_guides``,
were counted apart from the report, by a script outside the repository:
for each gcell edge and layer, the nets whose guide crosses that edge.
The free tracks of the dump plus these wires should then give the
capacity after shares and blockages, which the global route prints for
each layer as its derated resources.

=========  ==============  ===============  ==================  ===============  ===============
Layer      Top, derated    Top, free plus   Partition, derated  Partition, free  Difference
           in the log      guides                               plus guides      (top, partition)
=========  ==============  ===============  ==================  ===============  ===============
Metal1     157,490         157,964          28,002              28,666           +0.30%, +2.37%
Metal2     395,457         398,687          67,315              67,368           +0.82%, +0.08%
Metal3     446,593         446,438          121,742             122,138          -0.03%, +0.33%
Metal4     395,324         396,489          165,510             164,659          +0.29%, -0.51%
Metal5     392,786         391,635          222,859             223,071          -0.29%, +0.10%
TopMetal1  28,373          28,656           not routed          not routed       +1.00%
=========  ==============  ===============  ==================  ===============  ===============

The log's figure is taken before the repair and the incremental route,
and the guides after them, so a small difference is expected. In gcells
without blockages the usage less the guides' wires is exactly the share
held back, the capacity less its whole part after the share (for example
15 - 13 = 2 tracks of Metal2 at the top and 15 - 5 = 10 in the partition).
At 12 of the top's 900,000 layer edges the guides count more wires than
the dump's usage. These were not traced.

The partition's global route ends with 4 tracks of overflow. Each of the
four edges of its congestion report reads as full in the dump, on Metal2
and on Metal4, although the report counts one wire more than the
capacity::

    comment: capacity:11 usage:12 congestion:1
    bbox = (532.8000, 208.8000) - (540.0000, 216.0000) on Layer -

So the stored usage is capped at the capacity, and the report takes the
overflow from the congestion report, which it checks against the dump
on every run.

The top's global route names its tightest area in c23, and the report's
fewest free tracks across c23 lie in the gcell row from y 864.0 um, inside
it::

    [INFO GRT-9011] Tightest area (2188.8, 849.6) (2217.6, 878.4) um: 97% of what detailed routing can fill

The bus plan counts 84 Metal2 and 84 Metal4 tracks across c12 and c23
(Sorrento-XTC bus plan, Track capacity), 76 of each after the top's share
of 0.1. The dump's free tracks plus the guides' wires across those
channels give 54 to 66 of each layer, 62 to 64 at the median. The gcells
at the partition edges and those beside the via columns of the TopMetal1
pair lose 4 to 5 tracks each to blockages in the global route, which the
bus plan does not count. The bus plan's capacity of c12 and c23 is
therefore about 25 tracks above what the global route offers. This was
noted and not followed further.

Bad input
---------

``make route-headroom-bad-input`` passed, with every bad input failing::

    cut/gcells.txt:good.csv: route_headroom: FAIL: build/headroom/bad/cut/gcells.txt has no end line, so the dump was cut short
    garbled/gcells.txt:good.csv: route_headroom: FAIL: build/headroom/bad/garbled/gcells.txt:36994: unparsed line: gcell Metal3 0 0 fifteen 3
    empty_layer/gcells.txt:good.csv: route_headroom: FAIL: build/headroom/bad/empty_layer/gcells.txt: Metal4 has no capacity in any gcell
    over/gcells.txt:good.csv: route_headroom: FAIL: build/headroom/bad/over/5_1_global_route_congestion.rpt: vertical edge at (7.2000, 7.2000) is over capacity by 1, but the dump has 30 free tracks
    part/gcells.txt:missing.csv: route_headroom: FAIL: spare list build/headroom/bad/missing.csv is missing
    part/gcells.txt:empty.csv: route_headroom: FAIL: spare list build/headroom/bad/empty.csv has a header but no cells
    part/gcells.txt:no_group.csv: route_headroom: FAIL: spare list build/headroom/bad/no_group.csv, row 2 names no group
    part/gcells.txt:no_cell.csv: route_headroom: FAIL: spare list build/headroom/bad/no_cell.csv, row 2: sg13g2_nocell_1 is no cell of the library
    good input passes

Without the spare lists in runs/, ``make route-headroom`` fails on the
first missing one.

Not checked
-----------

No real spare list exists yet, so the spare tables were seen only on the
made-up list. The free tracks are the global route's, and the detailed
route's own use of each track was not compared. The guide count is a
one-off and is not part of the report. A database whose global route
keeps no gcell figures fails the report as a layer without capacity,
which was seen only with the figures zeroed in the dump.
