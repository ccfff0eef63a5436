Layout after the second review
==============================

The RTL of commit ``3db7102`` (revised commit protocol, energy floor,
rounded statistics) was taken to GDS with the flow of ``aa0cd1d``. Both
levels grew and the first run stopped at the top's global route. Two
flow changes and one constraint in the flow's view fixed it (commit
``308bd85``). Runs R2 and R3 of the runs table.

Partition
---------

The partition synthesizes to 17,994 cells (17,427 before), so its outline
at 52% grew from 1035.20 by 922.32 to 1035.20 by 933.66 um. The first
layout reported a slow setup slack of -0.555 ns (TNS -65.7 ns), all of it
on paths from ``test_mode``::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_ring_node.out_data[1]$_DFF_PP0_ (clocked by ring_clk)
       5.500    6.511 ^ input external delay
       ...      7.704 v u_ring_node.out_data[1]$_DFF_PP0_/D
       7.500 max_delay, -0.351 library setup time, -0.555 slack (VIOLATED)

The flow leaves ``test_mode`` free, so it is a core-clock input with its
5.5 ns budget, and its paths into the ring domain got the crossing bound
of one core period. The delayed staging reset and the refused-flag logic
put two more gates on them, and the recovery checks of the staging
registers failed by 0.382 ns as well. ``test_mode`` changes only with the
clocks stopped, and sign-off holds it constant in both modes, so in the
flow's view its paths into the ring domain now have the ring period. The
partition then closed with the worst flow path again from ``test_mode``
(0.049 ns, recovery of a core register through the reset synchroniser's
bypass), and the sign-off's setup slack of the same layout is 0.435 ns.

Top
---

With the taller partition the top's global route ended with GRT-0116 and
3,230 tracks of overflow. The congestion map showed two places. The
readback and coefficient buses of ``u_part3`` crowded the 3.78 um gap
between ``u_part3`` and the notch floor (154% of what the detailed router
can fill), and two nets were routed straight across ``u_part3``, on edges
of no capacity. The c01 mouth at the west strip came next (118%).

================================  ===============  ==========  ===============
Global route                      Overflow, first  After       Tightest area
                                                   repair
================================  ===============  ==========  ===============
as it was                         3,230            failed      154%, notch floor
notch floor closed, Metal2 to     1,358            1,488       160%, notch floor
Metal4 only
notch floor closed, all layers    945 to 1,018     951, or     118 to 119%,
                                                   failed      c01 mouth
and Metal2 0.5, Metal3 0.35       319              361         118%, c01 mouth
================================  ===============  ==========  ===============

The closed notch floor sends those buses along c23, the south strip and
the east strip, as the bus plan routes them. It is closed only while the
global router runs and opened again before the database is saved, because
supply wires of the grid cross it. Lower shares held back on Metal2 and
Metal3 give the top's channels the tracks that the router was short of.
The detailed route of the last line had no violation beyond the two
strobe pins' outline markers, in 10 s.

==========  ===========  ===========  ===========  ==========  ===========
Level       Setup slow   Hold fast    Overflow     DRC         Utilization
==========  ===========  ===========  ===========  ==========  ===========
partition   0.049 ns     0.073 ns     1, 1         0           56.7%
top         0.380 ns     0.054 ns     319, 361     0 (2)       71.8%
==========  ===========  ===========  ===========  ==========  ===========

These are the flow's final figures on extracted parasitics. The sign-off
command gave 0.435 and 0.087 ns for the partition and 0.558 and 0.068 ns
for the top on the same layouts, and flat timing gave 0.249 ns setup in
func at the slow corner and 0.054 ns hold at the fast one (the last
layout's flat func setup slack had been 0.005 ns).

Open
----

- The c01 mouth still asks 118% of what detailed routing can fill. The
  detailed router closes it, but the top's global route is not free of
  overflow.
- The bus plan counts 118 tracks in use at c01's busiest section and 106
  in c23, against capacities of 128 and 113.
