Sorrento-XTC release 1.2
========================

Release 1.2 is the layout of run M11 (Margin recovery in release 1.2),
made from commit ``80e2890``: the RTL frozen at ``3db7102``, the partition
``xtc_partition`` hardened once and placed four times, and the top
``sorrento_xtc`` routed around them in the L of release 1.0, with the
spare cells of release 1.1. It recovers the timing margin that release 1.1
gave up, at its causes. It was signed off from a clean checkout of the
release commit with ``make signoff SIGNOFF_FLAGS=--release``, and its
hand-off views were built and read back by ``make handoff`` (Release 1.2
sign-off). Releases 1.0 (commit ``77d5688``) and 1.1 (commit ``66eceb2``)
stay buildable from their commits, and ``make release-1.0`` builds release
1.0's layout beside the new one.

Changes against release 1.1
---------------------------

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
------------------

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

The flow's own figures
----------------------

The flow's last stage times each sign-off mode on the final layout with
the sign-off's constraints, cell library and extraction (``6_final_func``
and ``6_final_shift``). It stands within 3 ps of the sign-off everywhere.

=========  =====  ====================  ====================  ====================
Level      Mode   Setup slow, flow /    Setup fast, flow /    Hold fast, flow /
                  sign-off (ns)         sign-off (ns)         sign-off (ns)
=========  =====  ====================  ====================  ====================
partition  func   0.524 / 0.524         1.274 / 1.274         0.086 / 0.086
partition  shift  0.225 / 0.226         3.139 / 3.140         0.086 / 0.086
top        func   1.237 / 1.237         2.410 / 2.412         0.081 / 0.079
top        shift  1.715 / 1.715         5.065 / 5.065         0.081 / 0.079
=========  =====  ====================  ====================  ====================

Contents
--------

==============================  ===================================================
Item                            Where
==============================  ===================================================
RTL                             rtl/common, rtl/partition, rtl/top
Specification and interface     doc/specification.rst, doc/interface.rst
Constraints, two modes          constraints/ (func and shift for each level)
Testbench and cases             tb/, tests/cases/ with their generator, model/
Layout flow                     flow/, tools/, scripts/
Partition budgets, bus plan     doc/budgets.rst, doc/bus_plan.rst
Integration notes               doc/integration.rst
Sign-off configuration          signoff/, locked limits included unchanged
==============================  ===================================================

Hand-off views
--------------

``make handoff`` writes one folder for each level under build/handoff,
with a sha256sums.txt, and reads every view back (runs/handoff_views.rst).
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
-------

The sign-off figures of both levels, flat timing, the bus margins and the
skew at the partitions' pins are in the README's table and in the release
run's record (Release 1.2 sign-off). Both levels give SIGNOFF PASS with nothing pending.

Known limitations
-----------------

* Metal fill is not added, and DRC does not check density. Both are left
  to the chip, as are the assembled chip's LVS and the laser-trigger block
  in the notch.
* The sign-off runs the kit's extra DRC rules on the top, but not on the
  partition, which has over 10,000 cells.
* The global router ends its rounds once no gcell edge lacks a physical
  track, so edges over the adjusted capacity are left as they fall. Both
  levels end at zero overflow on this layout with timing weights, but any
  change to either level's placement moved the top's overflow by tens of
  tracks (Margin recovery in release 1.2). A change must be judged again at
  global route.
* The least bus margin, 1.997 ns on ``strobe_shot``, misses release 1.0's
  2.059 ns by 0.062 ns. Its route runs about 3 mm through the top region
  into c01 with three repeaters, and was not traced further.
* The partitions' clock pins arrive 0.15 to 0.20 ns later than in release
  1.0, because the top's registers do and the clock stage follows them.
  The tighter skew bound and the spare clock chains both came with that,
  and no run separated them.
* The spare flops' clocks lie outside the tree's balancing. A fix that
  uses one is timed with that flop's arrival, which for the far stations
  differs from any register's by some tenths of a nanosecond.
* The spare flops are on no scan chain and untested until a fix takes one
  into use, and such a fix must link it into a chain. A bus station can
  give a control bit or two data bits a register, not a whole data bus.
* In the partition, Metal1 to Metal3 show no free track of the global
  route beside most spare groups, and a fix there takes Metal4, Metal5 and
  the share held back on the lower layers.
* The partition's worst setup path is a port input whose hold delay,
  against the budget's early arrival, costs it setup. The repair pads in
  whole delay cells, which the func round steps down where it can.
* The hand-off constraints hold the clock arrivals of the release layout
  as numbers, so they fit that layout only and are written again with any
  new one.
* The static drop of the top is 0.27% of VDD against its 1% share, after
  its grid vias under the TopMetal1 pairs were cut to one column.

Not checked
-----------

* The views were read around one instance of each level, not in a chip,
  and the GDS was not compared cell by cell with the netlist.
* Where the specification leaves a synchroniser two outcomes, the RTL took
  one at every point of the bench, so the other outcome is exercised only
  in the reference model.
* The nine surviving mutants are traced as invisible at the ports, not
  proved so.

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

