Sorrento-XTC release 1.0
========================

Release 1.0 is the layout of commit ``77d5688``: the RTL frozen at
``3db7102``, the partition ``xtc_partition`` hardened once and placed four
times, and the top ``sorrento_xtc`` routed around them in an L of 3352.32
by 1995.84 um. It was signed off from a clean checkout of that commit with
``make signoff SIGNOFF_FLAGS=--release``, the sign-off command with its
release bars at both levels, and its
hand-off views were built and read back by ``make handoff`` (Release 1.0
sign-off).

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
* The kit's extra DRC rules are not run by the sign-off at this size.
* The top's global route ends at zero overflow with little margin. Other
  shares held back left up to 20 tracks at the c01 mouth and c23.
* The router repairs with the kit's cell library, and the sign-off times
  with the platform's copy, which reads some paths up to 0.28 ns faster.
* The hand-off constraints hold the clock arrivals of the release layout
  as numbers, so they fit that layout only and are written again with any
  new one.
* The static drop of the top is 0.38% of VDD against its 1% share, after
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
