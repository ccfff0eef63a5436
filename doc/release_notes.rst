Sorrento-XTC release 1.1
========================

Release 1.1 is the layout of run R7, made from commit ``66eceb2``: the RTL frozen at ``3db7102``, the
partition ``xtc_partition`` hardened once and placed four times, and the
top ``sorrento_xtc`` routed around them in the L of release 1.0, now with
spare cells at both levels and hand-off constraints that stand alone. It
was signed off from a clean checkout of the release commit with ``make
signoff SIGNOFF_FLAGS=--release``, and its hand-off views were built and
read back by ``make handoff`` (Release 1.1 sign-off). Release 1.0 (commit
``77d5688``) stays buildable from its commit, and ``make release-1.0``
builds its layout beside the new one.

Changes against release 1.0
---------------------------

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
------------------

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
run's record. Both levels give SIGNOFF PASS with nothing pending.

Known limitations
-----------------

* Metal fill is not added, and DRC does not check density. Both are left
  to the chip, as are the assembled chip's LVS and the laser-trigger block
  in the notch.
* The sign-off runs the kit's extra DRC rules on the top, but not on the
  partition, which has over 10,000 cells.
* The global router ends its rounds once no gcell edge lacks a physical
  track, so edges over the adjusted capacity are left as they fall. Both
  levels end at zero overflow on this layout, but a change to either level
  must be judged again at global route.
* Routing without timing weights leaves the top's long nets slower: the
  top keeps 0.198 ns of setup slack (``corr_valid``) and 0.483 ns of
  recovery slack in shift (the reset tree), and the flow's own view, with
  ``test_mode`` free, misses the reset bypass by up to 0.852 ns.
* The spare flops are on no scan chain and untested until a fix takes one
  into use, and such a fix must link it into a chain. A bus station can
  give a control bit or two data bits a register, not a whole data bus.
* In the partition, Metal1 to Metal3 show no free track of the global
  route beside most spare groups, and a fix there takes Metal4, Metal5 and
  the share held back on the lower layers.
* The router repairs with the kit's cell library, and the sign-off times
  with the platform's copy, which reads some paths up to 0.28 ns faster.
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
