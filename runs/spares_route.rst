Spare cells and the routing of release 1.1
==========================================

The spare groups of the implementation plan (Spare cells) were inserted
after global placement of both levels in stage ``2_1_spares``, and both
levels were routed to GDS on 8 threads. The runs below were judged at
global route, each from the stage that changed. Run R7 is the result.

Top overflow
------------

With the spares in, the top's global route left gcell edges over their
adjusted capacity, after the first pass and after repair, where release
1.0 had none. The top without its own spares, but with the new partition
views, gave 7 and 2, so the spares were not the only cause. Each layout
change moved the hot spots: the mouth of c01 first, then the corner of the
west and south strips, the south strip below ``u_part1`` and c23. The
router's log showed why::

    [INFO GRT-9038] Overflow: 51 tracks on 47 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 5/100
    [INFO GRT-9010] 47 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.

    Metal1          156899          9430            6.01%             1 /  0 / 17
    Metal5          392786         31414            8.00%             2 /  0 / 25

The router ends its rounds once no edge is short of physical tracks, so
what it reports as overflow is the share held back that the route took,
and nothing drives it out. Half of it was on Metal5, where the timing
weights lift the critical nets of the strips. Routed without timing
weights (``-critical_nets_percentage 0``), the same layout gave 0 and 0 at
the top, and the partition 0 and 0 as well, against 4 and 4 in release
1.0. A top routed with weights again and the partition without gave 31
and 219.

Three other changes came from the same reading. The west strip's spare
group stood at the mouth of c01, where the global route ran 2 tracks over
on the east-west layers beside it, so it was moved beside ``u_part1``.
The picture of the mouth showed repair buffers of the long nets packed at
the west end of c01, so the first 36 um of the channel are kept free of
cells (72 um pushed them into a pile further east and gave 191 tracks of
overflow). The ring from ``u_part0`` to ``u_part1`` now passes two fixed
buffers in the north strip, as the ring into ``u_part0`` already did,
which takes 9 tracks out of c01.

==========================================  ==============  ==============
Top global route, first pass and repair     Overflow        Overflow
                                            (first)         (repair)
==========================================  ==============  ==============
release 1.0 (R6)                            0               0
spares, group at the c01 mouth              10              4
spares, group beside ``u_part1``            59              4
no top spares, new partition views          7               2
c01 end kept free (36 um)                   3               5
c01 end kept free (72 um)                   4               191
36 um, ring by the north strip              51              7
36 um, ring, no timing weights (R7)         0               0
==========================================  ==============  ==============

Frozen pins
-----------

The first sign-off of the top with spares failed the frozen check on 232
pins and 219 places in the pin order: the pin placer had placed the
correlator and detector pins anew for the new netlist. The floorplan now
places every signal pin from a file written from release 1.0's layout
(``make frozen-pins``), and the frozen check passes at both levels.

Timing
------

Routing without timing weights costs the long nets of the top. The reset
tree from the north edge to the output registers in the south strip runs
through some 55 buffers, and in the flow's own view, where ``test_mode``
is a free input, the reset bypass misses by up to 0.852 ns. Sign-off holds
``test_mode`` constant, and there the tree keeps 0.713 ns of recovery slack
in func and 0.483 ns in shift (slow corner). A flow that held ``test_mode``
at 0 as well, tried once, left the shift mode's bypass unrepaired and
missed it by 0.483 ns at sign-off, so it was not kept.

========================  ================  ================
Sign-off, slow corner     Release 1.0       R7
========================  ================  ================
Partition setup, func     0.450 ns          0.355 ns
Top setup, func           1.138 ns          0.198 ns
Top recovery, shift       not recorded      0.483 ns
Top hold, fast            0.104 ns          0.121 ns
Partition hold, fast      0.101 ns          0.093 ns
========================  ================  ================

The top's worst setup path is still ``corr_valid`` into the input
registers. Its branch to ``smp_data[92]`` carries two delay cells of the
hold repair (0.62 ns each), which release 1.0's did not. Which hold path
they serve was not traced.

Not checked
-----------

The cause of the longer clock insertion at the partitions' pins (1.72 to
1.92 ns at the slow corner, against 1.08 to 1.22 ns) was not traced. It is
common to every path across a pin and is aligned by the clock stage, so
the skew at the pins holds.
