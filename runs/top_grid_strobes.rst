Strobe pins and the top grid
============================

With the partition at ``NUM_LAGS`` = 6 (outline 1035.20 x 922.32 um) the
top's outline grew to 3352.32 x 1973.16 um, and its floorplan stopped in
the grid builder on 2026-12-22 (commit ``3e7c21e``, with either technology
LEF).

::

    top outline 3352.32 x 1973.16 um, notch from x 2234.88 and y 986.58, west 80.16, south 60.48, east 86.56, c01 37.80, c12 and c23 40.00 um
    [WARNING PDN-0178] Remaining channel (1115.8100, 1473.9800) - (2234.6400, 1489.5400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Cause and fix
-------------

The two strobe pins are placed by hand on the notch's west edge, halfway up
it (y 1479.66 and 1481.34 um on Metal3). The Metal5 mesh has a VDD strap
centred at y 1481.76 um, five rows above each VSS strap and twelve rows
apart. The grid builder left out the whole VDD strap of the top region
because it would pass over the pin at its east end, so the rails of that
band had no strap to join, and the channel could not be repaired. At
``NUM_LAGS`` = 4 the outline was smaller, and the grid was built.

The strobes now sit halfway between a VDD strap and the next VSS strap,
in the seven free rows of the mesh band nearest to the middle of the notch
edge (y 1494.78 and 1496.46 um). The mesh's pitch, offset and spacing moved
from the two grid scripts to the flow settings, so the floorplan uses the
same figures. A trial with the strobes 8.4 um higher had already built the
grid.

=====================  ==============  ==========================
Strobe position        Top floorplan   Floorplan check (top)
=====================  ==============  ==========================
Middle of the edge     grid fails      not reached
Between mesh straps    built           9 of 9 pass
=====================  ==============  ==========================

The grid builder's own connectivity report, written before the flow
carries the straps to the partitions' edges, still warns that the four
partitions' supply pins stand apart from the top grid. The floorplan check
(supply_grid) and the supply check after legalisation find every strap end
joined.

Not checked
-----------

The strobe pins' distance to the strobe registers is not timed against a
budget of its own beyond the strobe input delay of 3.4 ns, which placed
timing meets.
