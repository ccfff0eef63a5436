Tracks across c12 and c23
=========================

The bus plan counts 84 Metal2 and 84 Metal4 tracks across each of c12 and
c23, 76 of each after the top's share of 0.1. At the top's chosen seed (3)
the global route of commit ``5500e25`` ended with 15 tracks of overflow
after the first route and 2 after repair::

    Total          1816326        139435            7.68%             2 /  1 / 15
    [INFO GRT-9011] Tightest area (2203.2, 792.0) (2232.0, 820.8) um: 102% of what detailed routing can fill

The first route's overflow lay at the north end of c23, 14 of its tracks on
Metal5. The two left after repair lay at the c01 mouth.

Where the tracks go
-------------------

The figures below come from the gcell dump of each global route (``make
build/top/reports/5_1_global_route_gcells.txt``). For each gcell edge the
router's offer is its capacity less what the shares and blockages take,
that is, the dump's usage less the wires of the route guides that cross the
edge. The gcells are 7.2 um wide and start at x = 0, so c12 (x 1115.36 to
1155.36) covers five whole gcell columns and parts of two, and c23 (x
2190.56 to 2230.56) four whole ones and parts of two. The cut is taken at
every gcell row of y 72 to 972 um. Median is the offer at the median row,
narrowest at the row with least.

======================  ============  ============  ============  ============
Per gcell column,       c12, Metal2   c12, Metal4   c23, Metal2   c23, Metal4
west to east (median)
======================  ============  ============  ============  ============
whole gcell, no grid    13            13            13            13
partition edge, west    0, 12         0, 12         8             8
pair's VDD column       11            9             11            11
pair's VSS column       12            10            12            10
partition edge, east    5             5             9             9
======================  ============  ============  ============  ============

The plan's 76 tracks after the share become 64 (Metal2) and 60 (Metal4)
across c12 and 64 and 61 across c23 at the median row. The difference of
about 25 tracks in each channel, over both layers, divides as follows.

==========================================  =======  =======  =======  =======
Cause (tracks lost against the plan)        c12 M2   c12 M4   c23 M2   c23 M4
==========================================  =======  =======  =======  =======
share taken per gcell and rounded down      2.5      2.5      2        2
(15 gives 13, where the plan counts 13.5)
partition edges                             3        3        4        4
via columns of the TopMetal1 pair           3        9        3        5
mesh stacks, in the rows of a Metal5 strap  4 to 5   4 to 5   4 to 5   4 to 5
offer at the median row                     64       60       64       61
offer at the narrowest row                  54       52       57       53
==========================================  =======  =======  =======  =======

Partition edges. The abstract blocks every layer over the outline, and the
router counts the obstruction's share of an edge gcell by whole tracks.
Beside ``u_part1`` only one track of c12 lies in the edge gcell, and the
router blocks that one and one more in the next gcell, because a macro's
blockage that would leave a single track is widened by a track. The two
edge gcells of c23 hold 11 and 12 tracks of the channel and offer 8 and 9.

Via columns. The pair's VDD strap lies 0.1 um off the Metal2 and Metal4
track grid in both channels (centres at x 1131.26 and 2206.46 um), so its
cut column at every rail takes two tracks of each layer. The VSS strap
lies on a track (1143.84 and 2219.04 um) and takes one on Metal2, and two
or three on Metal4, where each stack has two landing pads.

Mesh stacks. The Metal5 mesh straps, two in every 45.36 um, joined the
rails under them through stacks of five cut columns every 20 um (Routing
record, Causes and fixes). Each stack is about 1.9 um wide and took four or
five Metal2 and Metal4 tracks in its gcell. Two such stacks stood in each
mesh row of each channel, which set the narrowest cut.

The share taken per gcell and the partition edges are the router's way of
counting and cost the same at every row. The via columns and the mesh
stacks are the grid's.

Fix
---

In c12 and c23 the rail under a mesh strap is now joined by one stack of
three cut columns under the crossing with its own net's TopMetal1 strap,
where the pair's via column already stands, in place of the five-cut
stacks every 20 um (``flow/mesh_openings.tcl``). One or two cut columns
broke the minimum area on Metal2 to Metal4 and the cut rule of Via4 onto the
1.6 um Metal5 strap (82 to 328 router markers); three columns route clean.
Elsewhere the mesh stacks are unchanged, and the partition has no channel,
so its layout is the same.

The narrowest cut across c12 rose from 54 to 58 Metal2 and from 52 to 58
Metal4 tracks, and across c23 from 57 to 60 and from 53 to 57. The medians
did not change.

The first route's congestion report is now kept as
``5_1_global_route_first_congestion.rpt``, since the one written after
repair replaces it, and ``TOP_PLACE_SEED`` overrides the top's seed for a
sweep in a build folder of its own (``TOP_OUT``).

Results
-------

Overflow is in tracks, after the first route and after repair. Setup is the
func mode at the slow corner and hold at the fast corner, in ns, at global
route or after the final stage as marked. Detailed routing was run at seed
3 only.

=========  ===========  ===========  ==================  =================  =============
Seed       Layout       Overflow     Setup, slow         Hold, fast         Router
                                     (route / final)     (route / final)    markers
=========  ===========  ===========  ==================  =================  =============
3          before       15 / 2       0.960 / 0.968       0.062 / 0.079      0
3          after        5 / 5        0.528 / 0.812       0.045 / 0.080      0
1          after        0 / 0        1.034 / -           0.048 / -
2          after        6 / 6        0.986 / -           0.034 / -
4          after        1 / 1        1.177 / -           0.009 / -
=========  ===========  ===========  ==================  =================  =============

At seed 3 the first route's five tracks lie in the top gcell row of the
south strip under ``u_part3`` (y 50.4 to 57.6 um, x 2325.6, 2865.6, 3016.8
and 3096.0 um, one track each, east-west) and one in c23 (x 2203.2, y 799.2
um). The tightest area is still the north end of c23, at 99%. The
overflow of seeds 2 and 4 lies in the same gcell row of the south strip
under ``u_part3`` (six and one tracks), and none of the three sweeps
overflows in c12 or c23. The partition ends its global route with none at
its seed.

South strip band and the chosen seed
------------------------------------

The south strip's top row under ``u_part2`` and ``u_part3`` held its cells
at the channel ends' density in a band of 15 um, one gcell row. With c12
and c23 freed, the router moved the readback, write and detector wires
into that row and the one below it. The band now spans 22 um, three gcell
rows (commit ``9234f16``), and the four seeds were routed globally again on
that commit:

=====  ===========  ============  ===========  =====================================
Seed   Overflow     Setup, slow   Hold, fast   Place of the overflow
       (first /     at global     at global
       repair)      route (ns)    route (ns)
=====  ===========  ============  ===========  =====================================
1      0 / 0        1.004         0.224        none
2      1 / 1        0.977         0.144        south and east strips' corner by
                                               ``u_part3`` (x 3268.8, y 64.8 um)
3      13 / 1       0.716         0.126        c01 (x 352.8, y 1015.2 um)
4      3 / 2        0.775         0.170        c01 (x 223.2 and 288.0, y 1022.4
                                               and 1029.6 um)
=====  ===========  ============  ===========  =====================================

Seed 1 is now the top's seed. Two later changes moved the placement
again (Closure at the fast grade, steps 6 and 7): the core reset in the
ring domain kept as a net of its own, and 10% of Metal3 and Metal5 held
back in place of 15%. On that commit (``dbda546``) the four seeds give:

=====  ===========  ============  ===========
Seed   Overflow     Setup, slow   Hold, fast
       (first /     at global     at global
       repair)      route (ns)    route (ns)
=====  ===========  ============  ===========
1      0 / 0        0.957         0.168
2      4 / 4        1.171         0.157
3      3 / 3        1.022         0.119
4      1 / 1        0.812         0.130
=====  ===========  ============  ===========

The overflow of seeds 2 to 4 lies at the north end of c23 (north-south
edges at x 2188.8 to 2217.6 um), in the south strip's top row and at the
c01 mouth. Seed 1's layout (run R10) routes globally with 0 and 0 tracks,
ends detailed routing with no violation, and keeps 1.115 ns of func setup
at the slow corner and 0.081 ns of hold at the fast corner at 6.666 ns. Every remaining overflow of the other seeds is a single
gcell edge over the adjusted capacity with free tracks in it.

Three further changes were tried and taken back. A gcell grid shifted so
that c23's west edge and the partitions' south or c01's south side fall on
gcell edges (``global_route -grid_origin``) gave the same overflow at every
seed. A region adjustment for the south band cut that band's capacity to
7 tracks instead of raising it, and seed 3 ended with 36. A c01 end band
of 240 um in place of 160 um moved the overflow between seeds (seeds 1, 3
and 4 at 9, 4 and 21 tracks) and was taken back.

Open
----

- The top's global route is free of overflow at seed 1 only, one of four,
  short of three of four. The other seeds end one or two edges over at
  the c01 mouth or the strips' corner. The
  two causes that the router's counting makes (share per gcell, partition
  edges) and the pair's VDD strap off the track grid were measured and not
  changed.
- Seeds 1, 2 and 4 were not run on the layout before the fix, and their
  hold at the fast corner at global route (down to 0.009 ns at seed 4) is
  before the routed hold repair, whose final figures were not made.
- The func setup slack at global route fell from 0.960 to 0.528 ns at seed
  3, which was not traced.
- The static IR drop was not run on the changed grid. The channels' rails
  under the mesh straps are fed at the pair's strap, at most 20 um away,
  in place of stacks every 20 um, and every other rail keeps its single
  cut column.
- The offer was counted from the route guides, which the earlier
  cross-check (Routing headroom of the global route) found within 1% of the
  router's own figures.
