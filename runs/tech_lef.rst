Technology LEF of the layout
============================

The partition was floorplanned and placed at ``NUM_LAGS`` = 6 on
2026-12-22 with the flow of commit ``3e7c21e``, which read the kit's
technology LEF (``libs.ref/sg13g2_stdcell/lef``). The early sign-off check
of its DEF after global placement could not read the DEF.

::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!
    ERROR placement    0 of 1 items passed, 0 s
    ERROR sdc          0 of 1 items passed, 0 s
    SIGNOFF FAIL xtc_partition (not signed off): 0 passed; failed: placement, sdc, constrained, exceptions

Cause and fix
-------------

The sign-off reads every DEF with the technology LEF of the open flow's
IHP platform (``platforms/ihp-sg13g2/lef/sg13g2_tech.lef``). The grid
builder had written the TopVia1 arrays of the supply grid under the kit's
generated via rule ``viaTop1Array``, which the platform's LEF names
``viagen56`` (and ``viaTop2Array`` ``viagen67``, with other enclosures).
The platform's file also adds a wire extension on Metal2 and sets the
TopMetal1 pitch to 2.28 um instead of 3.28 um.

The flow settings now name the platform's technology LEF, read where it
lies, and synthesis reads the same file. The cell and SRAM LEFs still come
from the kit. The partition's placement did not change: its slack, area and
utilization were the same with either LEF. With the platform's LEF the
early checks read both levels' DEFs after global placement.

==================  ============  ===================  ===================
Technology LEF      Partition     Early check          Early check
                    setup slack   (partition)          (top)
==================  ============  ===================  ===================
Kit                 0.954 ns      error                not reached
Platform            0.954 ns      partial, none fails  partial, none fails
==================  ============  ===================  ===================

The top's floorplan failed on its grid in both runs, for a cause of its own
(Strobe pins and the top grid).

Not checked
-----------

The GDS is not written yet, so the grid's vias under the platform's rules
are not checked against the kit's DRC deck.
