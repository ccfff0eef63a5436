Sorrento-XTC release 3.2
========================

Release 3.2 takes the residual of the zone statistics at 8 bits, as the
requirements ask: r8 = (r + 256) >>> 9 of the 16-bit cleaned sample spans
-64 to 64, and the product with y8 is 8 x 8 (Sorrento-XTC specification,
Zone statistics). Release 3.1 held r8 in 7 bits, so every cleaned sample
of 32,512 or more counted one step low in P. The ports, pins, pin order,
outlines, SRAM places, grids, limits and the widths of P and E are those of
release 3.1. Both levels were laid out again from RTL, closed at 6.666 ns
and signed off at both grades. The record is Eight-bit residual of release
3.2, in runs/.

Changes against release 3.1
---------------------------

* The residual. ``xtc_cancel`` registers r8 at 8 bits, taken from the
  difference before saturation and clamped to -64 and 64, and
  ``xtc_zone_stats`` multiplies it by y8 at 8 x 8. The reference model and
  the bench cases follow, and the ``saturation`` case gained a part whose
  cleaned sample of 32,736 gives r8 = 64, which release 3.1's RTL fails.
* The ring clock. ``ring_clk`` must run at its 40 ns period while any frame
  is in the ring. The top's staging can take one write, admitted before
  the lock, up to two ``ring_clk`` edges after its request rises, at least
  18 ``clk`` edges ahead of the copy. The crossing reasons of the
  constraints and the sign-off configuration say so.
* Documents. The specification, the interface description and the plan
  state a strobe held high, the stored lag clamp, the top's lock during an
  abort, the hop counts that address no node, unnamed bits and writes that
  store nothing, cut and refused frames, the reset synchronisers of each
  level, and all six open races with their outcomes.
* Partition clock pins. A sg13g2_buf_8 beside each clock pin drives the
  tree's root, which the tree builder had put 560 um away. The views' clock
  pins take 0.011 pF (``clk``) and 0.010 pF (``ring_clk``).
* Top hold cells. A hold cell that stays at the smallest buffer takes
  buf_2, then buf_4, while its hold margin stays and its setup slack grows.
* Top seed. Seed 3; seeds 1 and 3 of seeds 1 to 4 meet every bar at both
  grades.

Figures that moved
------------------

Release 3.1's figures are those of run R14 and its sign-off, release 3.2's
those of run R18. Pairs are 7.5 / 6.666 ns.

==================================  ===================  ===================  ==========================================
Figure (sign-off unless named)      Release 3.1          Release 3.2          Cause
==================================  ===================  ===================  ==========================================
Partition setup, func               0.575 / 0.377        0.594 / 0.397        new placement with the wider product
Partition setup, shift              0.652                0.564                new placement
Top setup, func                     2.109 / 1.300        2.063 / 1.254        seed 3, a longer top tree
Flat setup, func (project's)        1.214 / 0.405        1.215 / 0.406        the partition's repair
Hold, partition / top               0.072 / 0.101        0.068 / 0.098        new trees and hold cells
Partition global route overflow     0, 0                 0, 0
Top's seeds meeting every bar       2 of 4 (seeds 2, 4)  2 of 4 (seeds 1, 3)  new partition views and clock pins
Port skew (project's)               0.100                0.082                seed 3
Partition clock pin load            0.023 pF             0.011 pF             buffer beside the pin
``ring_rst_n`` arc of the view      2.27                 1.99                 new placement
``rst_n`` arc of the view           3.41                 3.94                 new placement
Partition power                     18.603 / 20.914 mW   18.603 / 20.913 mW
Top with partitions, power          82.89 / 93.16 mW     83.20 / 93.51 mW     the top's tree, 0.3 ns longer
Partition cell area                 373,580 um2          374,329 um2          the wider product, pin buffers
Top cell area                       145,083 um2          146,438 um2          the top's tree
Flat setup, shift (project's)       1.917                1.921
Hold, flat (project's)              0.101                0.098                new trees and hold cells
Least bus margin (project's)        2.445 / 1.636        2.410 / 1.601        strobes and ``u_part3``'s readback
Static IR drop at 150 MHz           0.194% / 0.441%      0.200% / 0.346%      new placement and trees
(partition / top)
==================================  ===================  ===================  ==========================================

The partition's published port budgets are unchanged, and flat timing of
all four copies meets them at both grades.

Known limitations
-----------------

* Seeds 2 and 4 of the top miss the fast grade's port skew by 4 and 8 ps
  (README, Open items).
* The partition's route has no overflow only with both of its fixes.
* The kept reset trees are not buffered against crosstalk.
* The power headroom is under 0.2 mW a partition at both grades.
* The fast grade's bench runs twelve of its 36 cases, and not the new part
  of ``saturation``.
* Metal fill is not added, and DRC does not check density.

Release 3.1
-----------

Release 3.1 changes no function, port, pin, pin order, outline, SRAM
place, grid, limit, bench or case of release 3.0. It fixes at their causes
the two bars that release 3.0 missed, the top's func setup at 7.5 ns and
the partition's global route, and the top's dependence on its placement
seed. Both levels were rebuilt from RTL, closed at 6.666 ns and signed off
at both grades. The causes, the trials and the figures before and after
are in Robust closure of release 3.1, in runs/.

Changes against release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Reset trees. The trees behind the partition's ``ring_rst_n`` and the
  top's ``rst_n`` and ``ring_rst_n`` are built from a buf_16 beside the
  reset's driver, and no repair resizes, removes or buffers them; the top's
  raw reset port nets get such a tree too, and a strip's registers a branch
  of their own inside the strip. The repairs had strung these trees into
  chains of single buffers and crosstalk repeaters. The partition view's
  ``ring_rst_n`` arc falls from 4.33 to 2.27 ns.
* Port buffers and hold. Every input port gets a buf_4 that no repair
  resizes, at the top as at the partition, the top's input port buffers
  keep their size through hold repair, and a hold cell of the top's that
  the smallest buffer does not make worth keeping is removed in the routed
  rounds when its path keeps the margin without it.
* Clock stage. It leaves a copy alone only within the closing grade's port
  skew, 0.133 ns, and reports the pairs that bound each copy. The named
  tree cells and up to three buffers in front of a partition's clock pin
  are now the plan's settings (doc/plan.rst, Clock trees and reset trees).
* Partition routing. The lag selects' AND-OR cells keep a site of room on
  each side, the global route keeps 60% of Metal2 and 10% of Metal4 back
  (65% and 15% before), cells around an edge that a route leaves over
  capacity get room and are routed again, and the func round repairs setup
  up to 0.40 ns.
* Top seed. Seed 2; seeds 2 and 4 of seeds 1 to 4 meet every bar at both
  grades.
* Checks. ``make stage-power`` estimates the partition's power after its
  clock stage from a sign-off run's activity, and ``make top-seeds`` takes
  the top through the final stage at seeds 1 to 4 and times each by the
  flow and flat at both grades.

Figures that moved
^^^^^^^^^^^^^^^^^^

Release 3.0's figures are those of run R13 and its sign-off, release
3.1's those of run R14. Pairs are 7.5 / 6.666 ns.

==================================  ===================  ===================  ==========================================
Figure (sign-off unless named)      Release 3.0          Release 3.1          Cause
==================================  ===================  ===================  ==========================================
``ring_rst_n`` arc of the view      4.33                 2.27                 staging reset's tree kept as built
Partition setup, func               0.580 / 0.336        0.575 / 0.377        setup repaired to 0.40 ns on routed wires
Top setup, func                     1.761 / 1.084        2.109 / 1.300        reset trees and port buffers; the reset
                                                                              bound no longer binds
Flat setup, func (project's)        1.168 / 0.359        1.214 / 0.405        the partition's repair
Hold, partition / top               0.085 / 0.083        0.072 / 0.101        new trees and hold cells
Partition global route overflow     5, 1                 0, 0                 padded lag selects, Metal2 and Metal4
                                                                              reserve
Top's seeds meeting every bar       1 of 4 (seed 3)      2 of 4 (seeds 2, 4)  fixes above
Port skew (project's)               0.121                0.100                new seed and trees
Partition power                     18.634 / 20.949 mW   18.603 / 20.914 mW   the clock tree, 0.05 mW less
Top with partitions, power          83.19 / 93.50 mW     82.89 / 93.16 mW     the partitions' and the top's own trees
Partition cell area                 372,513 um2          373,580 um2          kept reset trees, port buffers
Top cell area                       141,073 um2          145,083 um2          kept reset trees, port buffers
Flat setup, shift (project's)       1.017                1.917                the top's kept reset trees
Hold, flat (project's)              0.083                0.101                new trees and hold cells
Least bus margin (project's)        2.413 / 1.604        2.445 / 1.636        the strobes bind now
Static IR drop at 150 MHz           0.198% / 0.398%      0.194% / 0.441%      the top's new repairs and trees
(partition / top)
==================================  ===================  ===================  ==========================================

The partition's published port budgets are unchanged, and flat timing of
all four copies meets them at both grades.

Known limitations
^^^^^^^^^^^^^^^^^

* Seeds 1 and 3 of the top miss a bar (README, Open items).
* The partition's route has no overflow only with both of its fixes.
* The kept reset trees are not buffered against crosstalk.
* The power headroom is under 0.2 mW a partition at both grades.
* The fast grade's bench runs twelve of its 36 cases.
* Metal fill is not added, and DRC does not check density.

Release 3.0
-----------

Release 3.0 completes the rule of clipped bins. A bin adds nothing to P or
E of either pair of its channel when its own sample is at either
full-scale code of the correlators, -2,048 or 2,047, as in release 2.1, or
when an enabled slot of either pair of the channel reads a neighbour
sample at one of those codes, whatever shot that sample belongs to
(Sorrento-XTC specification, Zone statistics). The rule is part of rtl/,
and both levels were laid out again from RTL, closed at 6.666 ns and
signed off at both grades, with release 2.0's floorplans, pins, pin order,
outlines and grids.

Changes against release 2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The rule. A clipped neighbour sample leaves the bin out of both pairs'
  statistics, because both adapt from the one residual that carries the
  clipping error. A disabled slot and a sample whose valid was low never
  flag a bin, the cancel enables do not enter the rule, and codes -2,047
  and 2,046 count as any other. The cleaned samples, the replicas, the
  fetches, the readbacks, the bank writes and the update rule are
  unchanged.
* The RTL. Release 2.1's patch is part of rtl/. Each of a pair's six slots
  has a full-scale detect on the sample that it selects, in the replica's
  first stage. The pair's flag is registered with the half sums, the two
  pairs of a channel are ORed beside the replica and delayed one edge to
  meet the own-sample detect on ``own_delay2``, and one flag register a
  channel acts on the load of ``y8_delay3``. There is no new port and no
  flag in the windows. The partition has 223 cells and 8 registers more at
  synthesis than release 2.1's patched sources.
* Model and cases. The model has the rule and ten tests of the neighbour
  rule. Release 2.1's part ``clipped_bins`` of ``framing`` is a case of
  main, and a new part ``clipped_neighbours`` covers the neighbour rule at
  both grades (in ``framing`` at the standard grade and in ``lag_edges_1``
  at the fast grade, both in the fast bench's set). The runs whose samples
  reach full scale carry new expected outputs.
* Hand-made mutants. ``make clip-mutants`` runs release 2.1's eleven
  mutants on main's RTL and thirteen of the neighbour rule, and the script
  fails unless each of the 24 fails a run.
* Layout. Both levels were rebuilt by the flow. The clock tree names its
  cells, buffers and inverters, because on the new partition the builder
  had kept to buffers alone, which cost 0.16 mW and 0.17 ns of insertion
  delay; the top's tree is unchanged by the setting. The top's clock stage
  puts up to three buffers in front of each partition's clock pin, with
  the delays that its logs give, and the top's placement seed is 3, one of
  three seeds with no overflow and the only one to keep its setup bar and
  the port skew (Release 3.0 layout and Top seeds of release 3.0, in
  runs/).
* Spares. The four spares that release 2.1 used are free again, so the
  partition has its 288 and the top its 144 free, and the lists in runs/
  are those of the new layouts.
* Checks. ``make clip-paths`` times the flag paths at both grades, modes
  and corners, ``make clip-power-estimate`` estimates the rule's power
  before layout, ``make spare-lists-check`` checks that every spare is
  free, and ``make lef-compare`` compares the partition's abstract with
  release 2.0's.
* Retired from main: the patches in eco/, the four ``_eco2``
  configurations and their limits, their make targets and CI steps, and the
  build of release 2.0 beside the current one. Release 2.1 stays buildable
  from its own commit, ``8e0fa4c``.

Figures that moved
^^^^^^^^^^^^^^^^^^

Release 2.1's figures are those of its release run, release 3.0's those of
run R13 and its sign-off. Pairs are 7.5 / 6.666 ns.

==================================  ===================  ===================  ==========================================
Figure (sign-off unless named)      Release 2.1          Release 3.0          Cause
==================================  ===================  ===================  ==========================================
Partition setup, func               0.571 / 0.374        0.580 / 0.336        new placement; ``nbr_out_hi`` binds
Top setup, func                     1.925 / 1.116        1.893 / 1.084        new placement; ``corr_data`` inputs bind
Flat setup, func (project's)        1.235 / 0.426        1.168 / 0.359        new placement of both levels
Flat setup, shift (project's)       1.003                1.017                new placement
Hold, partition / top / flat        0.082 / 0.093 /      0.085 / 0.083 /      new trees
                                    0.093                0.083
Least bus margin (project's)        2.514 / 1.705        2.413 / 1.604        readback and writes of ``u_part3``
Port skew (project's)               0.126                0.121                three buffers at each partition pin
Partition insertion delay, slow     1.13 to 1.21         1.08 to 1.16         new tree
Partition power                     18.546 / 20.850 mW   18.634 / 20.949 mW   the rule, the new tree
Top with partitions, power          82.99 / 93.27 mW     83.19 / 93.50 mW     the partitions' power
Static IR drop at 150 MHz           0.197% / 0.303%      0.198% / 0.398%      the partitions' new trees
(partition / top)
Partition cells, synthesized        17,095               17,318               the detects and flags
Spares used                         4 (partition)        0                    none needed
==================================  ===================  ===================  ==========================================

The partition's published port budgets are unchanged, and flat timing of
all four copies meets them at both grades.

Known limitations
^^^^^^^^^^^^^^^^^

* The partition's global route ends with one gcell edge one track over its
  adjusted capacity, where release 2.0's ended with none. The router
  reports free tracks there and the detailed route has no violation.
* The power headroom is under 0.2 mW a partition at both grades.
* The fast grade's bench runs twelve of its 36 cases.
* Metal fill is not added, and DRC does not check density.

Release 2.1
-----------

Release 2.1 keeps clipped bins out of the zone statistics. A bin whose own
sample is at either full-scale code of the correlators, -2,048 or 2,047,
adds nothing to P or E of its channel's two pairs, because its residual
carries the clipping error, which no neighbour replica predicts
(Sorrento-XTC specification, Zone statistics). It is a functional change
of the partition, made on release 2.0's routed partition with its pins,
outline, cells and clock tree kept. The top's layout is release 2.0's,
and the four copies carry the change through the partition's new views.

Changes against release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The rule. Codes -2,047 and 2,046 count as before. The cleaned samples,
  the replicas, the fetches, the readbacks and the update rule are
  unchanged, so a zone whose every bin clipped has E = 0 and keeps its
  coefficient, and the energy floor applies to the reduced E. A clipped
  neighbour sample still counts, which the specification lists as open.
* The RTL, as a patch. ``xtc_cancel`` flags a bin whose ``own_delay2`` is
  at full scale, one edge ahead of ``r8``, and ``xtc_zone_stats`` loads
  zero into ``y8_delay3`` on a flagged bin. Release 2.0's rtl/, tb/,
  model/, cases and layout scripts stay as they are, and ``make`` applies
  the patches in eco/ to a copy (Release 2.1 change of the partition, in
  runs/).
* The layout. A scripted stage adds 52 cells beside the registers they
  serve and uses four spares: two buffers, and two flops of the ``banks``
  group as the flag registers, whose group's clock gate is opened. No
  start cell moves or goes, and the router rewires the touched nets.
* The bench. A part ``clipped_bins`` of the ``framing`` run and of its
  fast piece holds every case of the rule, and the expected outputs of the
  runs whose samples reach full scale moved with the rule. ``make
  eco-mutants`` catches release 2.0's files and every one of eleven
  hand-made mutants of the change.
* Sign-off. Four configurations of the change, ``xtc_partition_eco2``,
  ``sorrento_xtc_eco2``, ``xtc_partition_150mhz_eco2`` and
  ``sorrento_xtc_150mhz_eco2``, with the limits of their base
  configurations and one frozen table each against release 2.0's rebuilt
  database. The base configurations take their frozen table against
  release 1.0 out of the common file, and every top configuration names the
  partition run of its own grade.
* Project checks. The used spare flops are named as exceptions to the scan
  rules' spare check, and the change has its own timing of the changed
  paths, power estimate, flat timing, bus plan, port skew, scan shift,
  four-state check and routing headroom (``make eco-checks``).
* Hand-off. The partition's GDS, netlist, SPEF, Liberty and stand-alone
  constraints of both grades, its LEF equal to release 2.0's, the top's
  merged GDS and the top's constraints and views with the changed
  partition (``make eco-handoff``). ``make handoff`` also checks release
  2.0 rebuilt from main against its release run.
* The top's spare list in runs/ was written again from release 2.0's
  routed top, whose spare places it had not followed.

Figures that moved
^^^^^^^^^^^^^^^^^^

Release 2.0's figures are those of its release run, release 2.1's those of
run E2 and its sign-off. Pairs are 7.5 / 6.666 ns.

==================================  ===================  ===================  ==========================================
Figure (sign-off unless named)      Release 2.0          Release 2.1          Cause
==================================  ===================  ===================  ==========================================
Partition setup, func slow          0.572 / 0.375        0.571 / 0.374        the flags load the core reset tree
Top setup, func slow                1.925 / 1.116        1.925 / 1.116        none, the top is release 2.0's
Flat setup, shift slow              1.014                1.003                the flags load the core reset tree
Partition hold, fast                0.081                0.082                within 1 ps
Partition clock skew                0.117                0.133                the opened spare branch
Partition power                     18.493 / 20.791 mW   18.546 / 20.850 mW   the change's cells and the opened branch
Top with partitions, power          82.78 / 93.03 mW     82.99 / 93.27 mW     the partitions' power
Partition cells, synthesized        16,983               17,095               detect, flag and gates
Spares used                         0                    4 (partition)        flags and two buffers
==================================  ===================  ===================  ==========================================

Flat func timing, hold, the bus margins, the port skew of 0.126 ns and the
IR drop did not move by more than 1 ps or 0.001%.

Known limitations
^^^^^^^^^^^^^^^^^

* A clipped neighbour sample still biases the replica of the pair that
  reads it, which needs a flag through the window and the lag select and a
  new layout.
* The power headroom is under 0.1 mW at every target.
* The routing headroom of the changed partition is estimated from release
  2.0's global route with the rerouted nets moved, and that estimate shows
  87 gcells over capacity, which the detailed route does not confirm.
* The top's global route is free of overflow at its chosen seed only, one
  of four. Seeds 2 to 4 route in detail without violations (Routed seeds of
  the top's placement).
* The fast grade's bench runs twelve of its 36 cases.
* Metal fill is not added, and DRC does not check density.

Release 2.0
-----------


Release 2.0 adds a fast grade with the core clock at 150 MHz, for a
300 MS/s receive ADC decimated by two, beside the standard grade at
133.33 MHz. It is one design: one RTL and one layout of each level, closed
at 6.666 ns and signed off at both grades with the same netlists, layouts
and parasitics. Both levels were laid out again, with release 1.0's
outline, partition rectangle, ports, pins and pin order. Release 1.4's
long-shot rule is now part of the RTL, the reference model and the cases.

Changes against release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The replica datapath. The lag select and the replica sum are two
  register stages: the select and two half sums, then the sum. The
  statistics, the coefficient fetch and use, the bank write and the shot
  tags move one edge with the replica, so P and E still pair each residual
  with its own replica. The latency is 18 cycles at both grades, against 17
  in release 1.4, and the neighbour exchange stays at two cycles. At
  6.666 ns the one-stage replica missed by 0.170 ns in the partition and
  by 0.169 ns flat (Release 1.4 at the fast grade, in runs/).
* The framing inputs. ``corr_valid``, ``strobe_shot`` and ``strobe_adapt``
  are registered at the pins in the west strip beside ``corr_data``. The
  shot control and the commit control run one edge behind the pins, and
  ``smp_first`` and ``smp_apply`` leave through one gate on ``smp_data``'s
  edge, so the ports see the same cycles as before. The status counters
  change one edge later inside the top.
* Resets. The south strip's output registers take the raw ``rst_n`` into a
  synchroniser of their own, and the input data registers, which the valid
  mask clears, have no reset. Every reset synchroniser's test bypass is the
  kit's multiplexer, so that holding ``test_mode`` low cuts the raw reset
  off in the netlist as in the RTL.
* Constraints. One set of func and shift constraints for each level takes
  the core period from the variable ``grade``: 7.5 ns and 0.225 ns of setup
  uncertainty for the standard grade, 6.666 ns and 0.2 ns for the fast
  grade. The clock crossings are bounded at the grade's period. Synthesis
  and the layout read the fast grade.
* Partition budgets. The data ports' budgets are 4.6 ns at both grades
  (5.5 ns before), which leave the partition 1.866 ns at 6.666 ns.
* The long-shot rule. The shot control clears a long shot's adaptation
  flag in the RTL, the model follows it, and the framing run's
  ``long_shots`` part checks it. eco/ and the ``sorrento_xtc_eco1``
  configuration have left main. Release 1.4 stays buildable from its own
  commit, ``5ea3dcd``.
* Layout. The 96 gates of the valid mask stand in the west strip with
  their registers. c12 and c23 take one mesh stack at each crossing with
  their TopMetal1 straps in place of one every 20 um, which gives the
  global route its tracks across them back. The south strip's lighter band
  under ``u_part2`` and ``u_part3`` spans three gcell rows, and the top's
  placement seed is 1 (Closure at the fast grade, Tracks across c12 and
  c23).
* Sign-off. Four configurations: ``xtc_partition`` and ``sorrento_xtc`` at
  the standard grade, ``xtc_partition_150mhz`` and ``sorrento_xtc_150mhz``
  at the fast grade, each with its own locked limits, its own design
  description and its own record. The implementation's part of each level
  is shared (``signoff/LEVEL.common.toml``). The fast configurations read
  the partition's fast-grade Liberty at the top.
* The bench at the fast grade. At 6.667 ns the ring edges drift 2 ps a ring
  cycle through the clk edges, so the fast grade's bench runs the five
  cases whose span keeps its ring edges clear (``workload`` with its eight
  shots, ``commit_sweep``, ``saturation``, ``edge_channels`` and
  ``ring_regs``), written by the model into tests/cases_fast. The other
  seven runs are longer than that drift allows, and run at the standard
  grade, since the design's function does not depend on the period.
* Hand-off. One GDS, LEF, netlist and SPEF per level, and Liberty and the
  stand-alone constraints of each mode and corner for each grade.
* Project checks. Flat timing, the bus plan and port skew run at both
  grades (``make flat-grades``).

Figures that moved
^^^^^^^^^^^^^^^^^^

Release 1.4's figures are those of its release run at 7.5 ns. The fast
grade's column of release 1.4 is its layout timed at 6.666 ns before any
change (Release 1.4 at the fast grade). Release 2.0's are the sign-off's
and the project's scripts on run R10.

==================================  ===============  ===============  ===============  ==========================================
Figure (sign-off unless named)      Release 1.4      Release 2.0      Release 2.0      Cause
                                    7.5 / 6.666 ns   7.5 ns           6.666 ns
==================================  ===============  ===============  ===============  ==========================================
Latency (bench)                     17 cycles        18 cycles        18 cycles        replica in two stages
Partition setup, func slow          0.512 / -0.297   0.572            0.375            budgets of 4.6 ns, replica in two stages
Top setup, func slow                1.467 / 0.658    1.925            1.116            framing inputs registered at the pins
Flat setup, func slow               0.640 / -0.169   1.235            0.426            as both above
Hold, fast, partition/top/flat      0.077, 0.087,    0.081, 0.093,    the same         new layout
                                    0.087            0.093
Least bus margin                    2.078 / 1.269    2.514            1.705            strobes, now the least
Skew at partition pins, slow        0.122            0.126            0.126            new layout
Power, partition                    17.76 mW         18.49 mW         20.79 mW         about 117 flip-flops more a partition
Power, top with partitions          79.90 mW         82.78 mW         93.03 mW         as above
Static IR drop, partition / top     0.174% / 0.402%  0.175% / 0.269%  0.197% / 0.303%  new layout, one stack a crossing in c12
                                                                                        and c23
Partition cells, synthesized        16,935           16,983           16,983           replica stage, shot tags
Top cells, synthesized              3,426            3,407            3,407            port registers, reset synchroniser,
                                                                                        commit control
Spares used                         1                0                0                new layout
Fast partition mutants              n/a              n/a              96.7%, 90%       fast bench in pieces
==================================  ===============  ===============  ===============  ==========================================

Known limitations
^^^^^^^^^^^^^^^^^

* The top's global route is free of overflow at its chosen seed only, one
  of four (Tracks across c12 and c23).
* The power headroom is under 0.5% at all four power targets.
* The fast grade's bench runs twelve of its 36 cases, the sign-off's limit
  for one bench. All 36 are generated from the model and checked in CI.
* The placed trial of 17 cycles was run on the partition alone, without
  flat timing or power.
* The integration notes' clock insertion and arrival figures are renewed
  from the hand-off constraints of release 2.0 where stated, and the
  others are those of release 1.3's layout.
* Metal fill is not added, and DRC does not check density.

Release 1.4
-----------

Release 1.4 keeps a long shot's statistics from updating a coefficient. It
is made from commit ``5ea3dcd`` as a metal-only change of release
1.3's top: one spare gate of the top's shot control group is wired in, five
nets are routed again, and no cell is added, removed, moved or resized.
The partition is release 1.3's. It was signed off from a clean checkout of
the release commit with ``make signoff SIGNOFF_FLAGS=--release``, on the
partition, on release 1.3's top, rebuilt from main, and on the changed
top, and its hand-off views were built and read back by ``make handoff``
(Release 1.4 sign-off). Releases 1.0 (commit ``77d5688``), 1.1 (commit
``66eceb2``), 1.2 (commit ``80e2890``) and 1.3 (commit ``d8c0d14``) stay
buildable from their commits, and release 1.3 also from main.

Changes against release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The rule. A long shot (``corr_valid`` still high at edge t0+1,024) is
  complete, and from this release on its statistics never update a
  coefficient, as a cut shot's never did. The engine still returns one
  write for every readback of the next shot, carrying c unchanged. The
  status counters, the readback word and its completion bit, the ports and
  the partition are as before (Sorrento-XTC specification, Shot framing
  and Coefficient update). Releases up to 1.3 adapt from a long shot.
* The frozen base. rtl/, tb/, model/ and the layout scripts are release
  1.3's, and ``make`` builds release 1.3's databases from them. The change
  stands as patches in eco/ of the RTL (``xtc_shot_ctrl``), the reference
  model and the bench with its case generator, which make applies to a
  copy in build/. The patched RTL is synthesized there as the reference of
  the equivalence check.
* The layout change. ``flow/eco_metal.tcl`` takes release 1.3's routed top,
  wires ``spare_commit_6`` (``sg13g2_nor2_1``) as ``nor(start_event,
  long_event)`` into the keep input of the long-shot flag's select gate,
  and routes the five touched nets again by incremental global route and
  detailed route (Metal-only change of release 1.4).
* Its own sign-off configuration, ``signoff/sorrento_xtc_eco1.toml``, with
  the top's locked limits unchanged, the patched RTL, bench and synthesis,
  and release 1.3's partition as the macro. Its frozen check starts from
  the rebuilt release 1.3 top and keeps ports, pins, pin order, outline,
  base layers and clock tree, with 0 cells added, removed, moved or resized
  and at most 5 nets rerouted as goals.
* Tests. The patched bench keeps tb/'s twelve runs, and its ``framing``
  run gains a part with eight long-shot cases, checked against the patched
  model, which fail under release 1.3's rule. ``make eco-mutants`` catches
  six hand-made mutants of the changed lines and release 1.3's file.
* Flat timing. It read hold at the fast corner 0.051 ns below the top's
  own sign-off on the top's input registers, because the top's port
  budgets counted from a mean clock arrival that took the partitions'
  registers in. It now reads the top's stand-alone hand-off constraints,
  whose budgets count from the top's own registers as the sign-off's do,
  and agrees with the sign-off's hold at every corner (Flat timing and bus
  plan on the routed design, Release 1.4).
* Smaller changes. Spare lists mark used spares, the routing headroom
  counts a changed top's wires, the hand-off holds release 1.3's views'
  sums (``runs/handoff_1.3_sums.txt``) and checks the rebuilt ones against
  them, and CI applies the patches and runs the changed configuration's
  bench, coverage and mutants.

Figures that moved
^^^^^^^^^^^^^^^^^^

Every other figure of the sign-off, the flat timing, the bus plan and the
skew at the partitions' pins is release 1.3's to the last digit given.

==================================  ================  ================  ==================================================
Figure (sign-off unless named)      Release 1.3       Release 1.4       Cause of the move in release 1.4
==================================  ================  ================  ==================================================
Flat hold, fast                     0.036 ns          0.087 ns          flat timing reads the top's hand-off constraints,
                                                                        whose budgets count from the top's registers
Flat hold, typ and slow             0.093, 0.164 ns   0.135, 0.174 ns   as above
Flat setup, func typ and fast       2.129, 2.480 ns   2.099, 2.442 ns   as above, the top's inputs take the later arrival
Top synthesized cells               3,414             3,426             the patched RTL's synthesis, which only the
                                                                        equivalence check reads
Top wire length                     985,994 um        986,381 um        the five rerouted nets
Top power with the partitions       79.8954 mW        79.8958 mW        the spare gate and its wires
Spares used                         none              spare_commit_6    the metal-only change
Top mutants, control survivors      96, 100, 102,     96, 101, 103,     the draw moved with the patched RTL; none fell
                                    103, 104          104, 105          on the changed lines
==================================  ================  ================  ==================================================

The changed paths, from ``start_event`` and ``long_event`` through the
spare into the long-shot flag, meet setup with 5.819 ns at the slow corner
and hold with 0.331 ns at the fast one (Metal-only change of release 1.4).

Contents
^^^^^^^^

==============================  ===================================================
Item                            Where
==============================  ===================================================
RTL of release 1.3              rtl/common, rtl/partition, rtl/top
Change of release 1.4           eco/ (patches of the RTL, the model and the bench,
                                and the changed top's design file)
Specification and interface     doc/specification.rst, doc/interface.rst
Constraints, two modes          constraints/ (func and shift for each level)
Testbench and cases             tb/, tests/cases/ with their generator, model/
Layout flow                     flow/, tools/, scripts/
Partition budgets, bus plan     doc/budgets.rst, doc/bus_plan.rst
Integration notes               doc/integration.rst
Sign-off configuration          signoff/, locked limits included unchanged
==============================  ===================================================

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` writes one folder for each level under build/handoff,
with a sha256sums.txt, and reads every view back (runs/handoff_views.rst).
Release 1.4 is the partition (``xtc_partition``) and the changed top
(``sorrento_xtc_eco1``, whose views are named ``sorrento_xtc``), and the
folder ``sorrento_xtc`` holds release 1.3's top for comparison. The
partition's views and the top's LEF are release 1.3's, and ``make
handoff`` fails if they differ from the sums of release 1.3's release run
(``runs/handoff_1.3_sums.txt``, GDS and SPEF without their write dates).
The constraints are plain SDC with every clock arrival as a number, one
file for each mode and corner because the arrival differs between corners.
Each is read back alone and must give the sign-off's worst setup and hold
slack within 1 ps (``sdc_slack.txt`` in each folder).

=====================  ==========================================================
View                   Files of each level (``LEVEL`` is the level's name)
=====================  ==========================================================
GDS                    ``LEVEL.gds``, the partition merged into the top's
LEF abstract           ``LEVEL.lef``
Liberty                ``LEVEL.slow.lib``, ``LEVEL.typ.lib``, ``LEVEL.fast.lib``
Gate-level netlist     ``LEVEL.v``
Parasitics             ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
Constraints            ``LEVEL.MODE.CORNER.sdc``, ``func`` and ``shift`` at ``slow``,
                       ``typ`` and ``fast``
=====================  ==========================================================

The partition's port budgets (doc/budgets.rst) and the bus plan
(doc/bus_plan.rst) go with the views.

Figures
^^^^^^^

The sign-off figures of all three configurations, flat timing, the bus
margins and the skew at the partitions' pins are in the README's table and
in the release run's record (Release 1.4 sign-off). All three give SIGNOFF
PASS with nothing pending.

Known limitations
^^^^^^^^^^^^^^^^^

* Release 1.4's change is judged on its own configuration, whose sign-off
  compares the changed top with release 1.3's rebuilt one. A further
  change would be made as a second set of patches and a second
  configuration in the same way.
* The change's gcell usage is counted from its wires, since it reroutes
  without a new global route of the whole top.
* Metal fill is not added, and DRC does not check density. Both are left
  to the chip, as are the assembled chip's LVS and the laser-trigger block
  in the notch.
* The top's DRC, which runs the kit's extra rules, does not read the
  partition's shapes: the sign-off takes the partition as a black box there
  once the partition has passed its own run. The partition's own run
  covers them.
* The global router ends its rounds once no gcell edge lacks a physical
  track, so edges over the adjusted capacity are left as they fall. c23
  stands within a few tracks of its capacity, and over four placement
  seeds of the top two came out with no overflow (Power recovery in
  release 1.3). A change of base layers must be judged again at global
  route.
* The top's func setup spread from 1.02 to 1.49 ns over those seeds, on
  the path from ``corr_valid`` to ``u_shot_ctrl``, and the cause of the
  spread was not separated.
* The spare flops' clocks lie outside the tree's balancing and behind a
  shut gate. A fix that uses one must tie its group's gate enable high and
  is timed with that flop's arrival.
* The spare flops are on no scan chain and untested until a fix takes one
  into use, and such a fix must link it into a chain. A bus station can
  give a control bit or two data bits a register, not a whole data bus.
* The partition's datapath (windows, replicas, cancel and statistics) is
  still clocked on every edge, also between shots. Gating it would save
  about 1.5 mW of each partition on this workload and was not done (Power
  trace of release 1.2, Candidates).
* The hand-off constraints hold the clock arrivals of the release layout
  as numbers, so they fit that layout only and are written again with any
  new one.

Not checked
^^^^^^^^^^^

* The views were read around one instance of each level, not in a chip,
  and the GDS was not compared cell by cell with the netlist.
* The sign-off's own draw of mutants fell on none of the changed lines.
  The change rests on the hand-made mutants, the patched bench and the
  equivalence check.
* The case with a core reset between a long shot and the next shot gives
  the same outputs under releases 1.3 and 1.4, so it shows that the reset
  clears the banks and not the new rule.
* Where the specification leaves a synchroniser two outcomes, the RTL took
  one at every point of the bench, so the other outcome is exercised only
  in the reference model.
* The surviving mutants are traced as invisible at the ports, not proved
  so, and one of them (write-back entry 6's gate stuck open) rests on the
  spacing of the engine's writes that the workload showed (Surviving
  mutants, Release 1.3).
* Power is the sign-off's on the bench's workload, at the typical corner
  and without glitches.

Release 1.3
-----------

Release 1.3 is the layout of run W4 (Power recovery in release 1.3), made
from commit ``d8c0d14``. It recovers power at its causes, with the
function, the ports, the pin shapes and order, the outlines and the spare
cells of release 1.2. The top with its four partitions takes 79.895 mW
on the bench's workload at the typical corner, against 92.35 mW in
release 1.2, and the partition 17.762 mW against 20.62 mW. It was signed
off from a clean checkout of the release commit with ``make signoff
SIGNOFF_FLAGS=--release``, and its hand-off views were built and read
back by ``make handoff`` (Release 1.3 sign-off). Releases 1.0 (commit
``77d5688``), 1.1 (commit ``66eceb2``) and 1.2 (commit ``80e2890``) stay
buildable from their commits.

Changes against release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^

What the chip sees is unchanged: the function, the ports, the pin shapes
and pin order, both outlines, and the number and mix of spare cells in
every group. The sign-off command's frozen check compares each level with
release 1.0's layout and passes. Where the power went is traced in Power
trace of release 1.2, and the runs that recovered it are in Power recovery
in release 1.3 (both in runs/).

* Clock gates on registers that hold. In each partition the readback's
  queue entries, write-back FIFO entries, launch words, last address and
  beat shifter, and the SRAM wrappers' read-data registers, are clocked
  only on the edges that load them, through 31 gates of the wrapper's
  kind. They were clocked on every edge and loaded a new value on a few
  percent of them. The readback's port registers stay on the free clock.
  The RTL change is in ``xtc_readback``, ``xtc_bank_ctrl``,
  ``xtc_coef_ctrl``, ``xtc_partition`` and both SRAM wrappers, and the
  bench is unchanged.
* Spare clock chains shut. Each spare group's clock chain starts with a
  clock gate that a tie cell holds shut and ``scan_en`` opens, so unused
  spare flops take no clock in functional mode (Sorrento-XTC
  implementation plan, Spare cells).
* Closure of the new layouts. The partition's outline is fixed at release
  1.0's, since the smaller netlist would have shrunk it. Its input ports
  take ``sg13g2_buf_4`` buffers that hold repair leaves alone, and it is
  placed at a density of 0.55. The tree walk finds leaves through
  inverters. At the top the bands at the channel ends reach 160 um, the
  south strip's top row under ``u_part2`` and ``u_part3`` is lighter, the
  repair margin is 1.3 ns up to the global route, the placement seed is 3,
  and loads and slews are repaired again on routed wires.
* Smaller changes. The frozen check's reason no longer names release 1.1.
  Release 1.2's known limitations gave the top's static drop as 0.27%, a
  figure of an earlier layout; its own run measured 0.325%.
  ``make power-trace`` writes the power tables of the last sign-off runs,
  and ``scripts/power_workload.sh`` the workload's register loads, SRAM
  accesses and idle toggles from a VCD of the RTL.

Power
^^^^^

====================================  =============  =============  =============  =============
Component (mW, sign-off, typical)     Partition 1.2  Partition 1.3  Top's own 1.2  Top's own 1.3
====================================  =============  =============  =============  =============
Clock network (trees, gates, chains)  5.205          4.688          4.303          3.381
Registers                             13.934         11.527         4.719          4.631
SRAMs                                 0.945          0.945          n/a            n/a
Logic and buffers                     0.536          0.602          0.851          0.835
Leakage (within the above)            0.005          0.005          0.002          0.002
Total                                 20.620         17.762         9.873          8.847
====================================  =============  =============  =============  =============

The top with its four partitions takes 79.895 mW, 12.46 mW (13.5%) below release
1.2 (target at most 83.1 mW), and the partition 2.86 mW (13.9%) below (target at
most 18.56 mW). The figures are the sign-off's clock, sequential,
combinational and macro power, in which the spare flops count as
registers. The trace by unit and class of cell is in runs/ (power tables
of each release, Power recovery in release 1.3).

Figures that moved
^^^^^^^^^^^^^^^^^^

==================================  ================  ================  ==================================================
Figure (sign-off unless named)      Release 1.2       Release 1.3       Cause of the move in release 1.3
==================================  ================  ================  ==================================================
Partition power                     20.62 mW          17.76 mW          gated readback, read data and spare chains
Top power with the partitions       92.35 mW          79.90 mW          four partitions at 17.76 mW, the top's own spare
                                                                        chains shut
Partition setup, func slow          0.524 ns          0.512 ns          input ``smp_data[20]``: the gated branches move
                                                                        the mean arrival that the budgets count from,
                                                                        stronger input buffers win most of it back
Top setup, func slow                1.237 ns          1.467 ns          repair margin of 1.3 ns up to the global route,
                                                                        placement seed 3
Flat setup, func slow               0.543 ns          0.640 ns          partition's ``g_replica[3]`` ``replica[13]``,
                                                                        0.640 ns in its own sign-off too
Partition setup, shift slow         0.226 ns          0.263 ns          reset bypass, new placement
Top setup, shift slow               1.715 ns          2.187 ns          new placement and repair margin
Flat setup, shift slow              0.931 ns          1.117 ns          new placement
Partition hold, fast                0.086 ns          0.077 ns          hold repaired to the 0.08 ns margin on routed
                                                                        wires
Top hold, fast                      0.079 ns          0.087 ns          as above
Flat hold, fast                     0.090 ns          0.036 ns          top's ``ring_in_data`` and ``corr_data``
                                                                        registers, which its own sign-off reads at 0.087
                                                                        ns and up; not traced
Least bus margin                    1.997 ns          2.078 ns          cleaned output of ``u_part3``; the strobes now
                                                                        keep 2.193 ns
Skew at partition pins, slow        0.136 ns          0.122 ns          new top tree
Skew at partition pins, fast        0.061 ns          0.116 ns          new top tree
Clock insertion at the pins, slow   1.22 to 1.42 ns   1.03 to 1.19 ns   new top tree
Partition clock latency             0.992 ns          1.271 ns          gated branches, a gate and a buffer deeper
Partition cells synthesized         17,994            16,935            hold multiplexers replaced by clock gates
Partition cells placed              21,619            21,124            as above
Top cells placed                    6,582             6,708             repair at the new margin, routed-load repair,
                                                                        spare gates and ties
Hold and delay cells, partition     265               306               more padding at the tree (158 against 91) and in
                                                                        the shift round (100 against 80), behind gated
                                                                        branches and the stronger input buffers
Hold and delay cells, top           200               282               more padding at the tree (130 against 75) and in
                                                                        the shift round (64 against 19) on the new tree
Partition utilization, synthesized  51.9%             51.0%             as above, in the frozen outline
Static IR drop, partition           0.206%            0.174%            less power
Static IR drop, top                 0.325%            0.402%            buffers moved out of the south strip's top row
                                                                        into the foot of c23, where the grid is a
                                                                        TopMetal1 pair (33 cells against 10)
Global route overflow, both levels  0 and 0           0 and 0           see the changes
==================================  ================  ================  ==================================================

The flow's own figures
^^^^^^^^^^^^^^^^^^^^^^

The flow's last stage times each sign-off mode on the final layout with
the sign-off's constraints, cell library and extraction (``6_final_func``
and ``6_final_shift``). It stands within 6 ps of the sign-off everywhere.

=========  =====  ====================  ====================  ====================
Level      Mode   Setup slow, flow /    Setup fast, flow /    Hold fast, flow /
                  sign-off (ns)         sign-off (ns)         sign-off (ns)
=========  =====  ====================  ====================  ====================
partition  func   0.512 / 0.512         1.255 / 1.254         0.076 / 0.077
partition  shift  0.263 / 0.263         3.147 / 3.148         0.078 / 0.077
top        func   1.469 / 1.467         2.440 / 2.443         0.081 / 0.087
top        shift  2.186 / 2.187         5.351 / 5.352         0.081 / 0.087
=========  =====  ====================  ====================  ====================

Release 1.2
-----------

Release 1.2 (commit ``80e2890``, run R8, the layout of run M11) recovered
the timing margin that release 1.1 gave up, at its causes (Release 1.2
sign-off).

Changes against release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^

What the chip sees is unchanged: the function and RTL, the ports, the pin
shapes and pin order, both outlines, and the number and mix of spare cells
in every group. The sign-off command's frozen check compares each level
with release 1.0's layout and passes. The causes of release 1.1's lost
margin are traced in Timing margin from release 1.0 to release 1.2, and
the runs that recovered it in Margin recovery in release 1.2 (both in
runs/).

* Clock tree with spares. The spare flops are taken off the tree before it
  is built and hung on it afterwards, outside its balancing, by a chain of
  buffers from a tree net near each group (Sorrento-XTC implementation
  plan, Spare cells). In release 1.1 the station groups in the east and
  north strips, 1,000 um and more from any other sink, had made the tree
  three levels deeper and every sink some 0.7 ns later.
* Repair on the sign-off's view. Every step reads the platform's cell
  Liberty and the SRAM views that the sign-off reads. Every repair up to
  the routed layout reads the func mode's constraints, with ``scan_en`` and
  ``test_mode`` held low. Shift is repaired on the routed layout in an ECO
  stage of its own (``5_4_shift_eco``), and func hold in a second one
  (``5_5_func_eco``), which also steps down hold cells that cost func
  setup. The flow's last figures of each mode stand beside the sign-off's.
* Hold on routed wires. No hold repair runs on the global route, whose
  estimates had clocked the top's input registers 0.3 ns late and padded
  204 endpoints with 317 cells.
* Fanout trees by place. Nets of 64 loads or more (the resets, the scan
  enables, ``corr_valid``) are rebuilt before placement repair as trees
  split by place. On the sign-off's view the top's core reset had run
  through a chain of some 70 buffers and missed recovery by 1.85 ns.
* Global route with timing weights. Both levels route with them again, and
  end with no overflow after the first pass and after repair. Cells stand
  less densely in front of each SRAM's pin edge and at the ends of c01 and
  c23.
* Smaller changes. The partition's pins are placed from release 1.0's
  layout, as the top's were in release 1.1 (``make frozen-pins``). The
  partition's spare groups are fixed by name. The last scan buffer of a
  chain carries no brackets in its name. Partition inputs get block diodes
  again in the ECO stages. The clock stage's buffers in front of a
  partition join their strip. The tree builder's skew bound is 0.08 ns.

Figures that moved
^^^^^^^^^^^^^^^^^^

=================================  ================  ================  ================  ==============================================
Figure (sign-off unless named)     Release 1.0       Release 1.1       Release 1.2       Cause of the move in release 1.2
=================================  ================  ================  ================  ==============================================
Partition setup, func slow         0.450 ns          0.355 ns          0.524 ns          repair on the sign-off's view, hold on routed
                                                                                         wires, hold cells stepped down; the worst path
                                                                                         is now the input ``smp_data[16]``
Top setup, func slow               1.138 ns          0.198 ns          1.237 ns          no spare sets the tree, no hold padding from
                                                                                         the global route's estimates, hold cells
                                                                                         stepped down
Partition setup, shift slow        3.164 ns          2.941 ns          0.226 ns          reset bypass against its 5.0 ns bound, on a
                                                                                         fanout tree sized for func and repaired in
                                                                                         shift to a 0.2 ns margin
Top setup, shift slow              2.474 ns          0.483 ns          1.715 ns          the resets rebuilt as trees by place
Flat setup, func slow              0.450 ns          0.226 ns          0.543 ns          partition's ``replica[13]`` in ``u_part3``,
                                                                                         0.5426 ns in its own sign-off
Flat setup, shift slow             1.960 ns          0.483 ns          0.931 ns          ``rst_n`` through the top and ``u_part3``'s
                                                                                         reset bypass
Partition hold, fast               0.101 ns          0.093 ns          0.086 ns          hold repaired on routed wires to the 0.08 ns
                                                                                         margin
Top hold, fast                     0.104 ns          0.121 ns          0.079 ns          as above
Flat hold, fast                    0.110 ns          0.121 ns          0.090 ns          as above
Global route overflow, partition   4 and 4           0 and 0           0 and 0           with timing weights again, see the changes
Global route overflow, top         0 and 0           0 and 0           0 and 0           as above
Least bus margin                   2.059 ns          1.671 ns          1.997 ns          strobes, 3 mm of route through the top region
Skew at partition pins, slow       0.096 ns          0.112 ns          0.136 ns          ``u_part2``'s inputs, after two clock buffers
Skew at partition pins, fast       not recorded      0.068 ns          0.061 ns
Clock insertion at the pins, slow  1.08 to 1.22 ns   1.72 to 1.92 ns   1.22 to 1.42 ns   spares off the tree's balancing; 1.14 to 1.23 ns
                                                                                         before the clock stage's buffers
Hold and delay cells, partition    240               249               265               hold repaired in both modes on routed wires
Hold and delay cells, top          178               431               200               no hold repair on the global route
Top cells synthesized              3,413             3,417             3,416             synthesis against new placed views
Partition cells placed             22,503            22,721            21,619            fanout trees by place in place of synthesis's
                                                                                         buffers, fewer repair cells
Top cells placed                   6,417             6,866             6,582             as above
Partition utilization, placed      56.7%             57.3%             55.5%             as above
Partition power                    20.29 mW          20.44 mW          20.62 mW          spare clock chains, partition tree
Top power with the partitions      89.63 mW          90.77 mW          92.35 mW          spare clock chains and a deeper top tree
Static IR drop, partition          0.186%            0.179%            0.206%            new placement
Static IR drop, top                0.375%            0.272%            0.325%            new placement
=================================  ================  ================  ================  ==============================================

Hold and delay cells count the hold repair's cells and every other delay
cell (Timing margin from release 1.0 to release 1.2, run K3).

Release 1.1
-----------

Release 1.1 (commit ``66eceb2``, run R7) added spare cells at both levels
and hand-off constraints that stand alone (Release 1.1 sign-off).

Changes against release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^

What the chip sees is unchanged: the function and RTL, the ports, the pin
shapes and pin order, and both outlines. The sign-off command's frozen
check compares each level with release 1.0's layout and passes.

* Spare cells. Each level holds twelve groups, inserted after global
  placement with their inputs tied and outputs open, 288 cells in the
  partition (in every copy) and 144 at the top (Sorrento-XTC
  implementation plan, Spare cells). runs/ lists each spare as routed, and
  the integration notes give the free tracks beside each group.
* Hand-off constraints. Each level has one plain SDC file for each mode
  and corner, with every clock arrival resolved to a number, written from
  the constraints that the sign-off reads. ``make handoff`` reads each one
  back alone and compares its worst setup and hold slack with the
  sign-off's.
* Global route. Both levels route without timing weights, the ring from
  ``u_part0`` to ``u_part1`` takes the north strip, and the first 36 um of
  c01 hold no cells. Both levels end with no overflow, the partition 4
  and 4 tracks before (Spare cells and the routing of release 1.1).
* Top pins. The floorplan places every signal pin from a file written from
  release 1.0's layout, because the pin placer had moved 232 of them with
  the new top netlist.

Figures that moved
^^^^^^^^^^^^^^^^^^

=================================  ================  ================  ===================================================
Figure (sign-off unless named)     Release 1.0       Release 1.1       Cause
=================================  ================  ================  ===================================================
Partition setup, func slow         0.450 ns          0.355 ns          placement around the spare groups, route without
                                                                       timing weights
Top setup, func slow               1.138 ns          0.198 ns          ``corr_valid`` branch to ``smp_data[92]`` routed
                                                                       without timing weights and given two hold delay
                                                                       cells by the repair
Top recovery, shift slow           not recorded      0.483 ns          reset tree of some 55 buffers to the south strip
Flat setup, func slow              0.450 ns          0.226 ns          the top's ``corr_valid`` path, as above
Flat setup, shift slow             1.960 ns          0.483 ns          the reset tree, as above
Partition hold, fast               0.101 ns          0.093 ns          placement around the spare groups
Top hold, fast                     0.104 ns          0.121 ns          new repair of the top
Global route overflow, partition   4 and 4           0 and 0           route without timing weights
Global route overflow, top         0 and 0           0 and 0           held by the changes above
Least bus margin                   2.059 ns          1.671 ns          strobes, new top routing
Skew at partition pins, slow       0.096 ns          0.112 ns          new top clock tree, one buffer of the clock stage
                                                                       before ``u_part3``
Clock insertion at the pins, slow  1.08 to 1.22 ns   1.72 to 1.92 ns   new top clock tree (cause not traced)
Top cells synthesized              3,413             3,417             synthesis against the new placed views of the
                                                                       partition
Partition cells placed             22,503            22,721            288 spares, 70 fewer repair cells
Top cells placed                   6,417             6,866             144 spares, more hold cells
Partition utilization, placed      56.7%             57.3%             spares
Partition power                    20.29 mW          20.44 mW          spare flops on the clock tree
Top power with the partitions      89.63 mW          90.77 mW          spares and the longer clock tree
Static IR drop, partition          0.186%            0.179%            new placement
Static IR drop, top                0.375%            0.272%            new placement
=================================  ================  ================  ===================================================

