Flat timing and bus plan on the routed design
=============================================

The figures below were timed with the kit's cell library and the router's
extraction, and so differ from the sign-off's on the same paths. Flat
timing now reads the sign-off's models (Partition and flat timing
agreement).

On the layouts of commit ``3db7102`` (run R3, and again in the sign-off
from a clean checkout of ``8a137f3``) flat timing gave:

=========  ======  ==========  ==========  ======================
Mode       Corner  Setup WNS   Hold WNS    Partition budgets
=========  ======  ==========  ==========  ======================
func       slow    0.249 ns    0.196 ns    held in all positions
func       fast    2.090 ns    0.054 ns    held in all positions
shift      slow    1.682 ns    0.196 ns    held in all positions
shift      fast    5.072 ns    0.054 ns    held in all positions
=========  ======  ==========  ==========  ======================

The func slow worst path is still a lag-slot register behind the
configuration clock gate (``u_part1/u_active.slot_enable``, launched 0.33 ns
late) into the replica register, now with 0.249 ns. All 33 buses pass the
bus plan check, the thinnest clk bus being the strobes (1.561 ns against
0.375 ns) and the thinnest ring bus 29.8 ns against 2.0 ns. The figures
below are those of the earlier layout.

``make flat-timing bus-plan`` was run on 2026-12-23 on the routed layouts
of commit ``82afe8c`` (partition budgets of ``066a4f2``, correlator pins
ordered by partition). The top's netlist and each partition copy's netlist
were linked flat, with the top's SPEF and each copy's SPEF read by path, in
one session per mode and corner (4 min 43 s in all).

=========  ======  ==========  ==========  ======================
Mode       Corner  Setup WNS   Hold WNS    Partition budgets
=========  ======  ==========  ==========  ======================
func       slow    0.005 ns    0.228 ns    held in all positions
func       fast    2.218 ns    0.071 ns    held in all positions
shift      slow    3.101 ns    0.228 ns    held in all positions
shift      fast    5.657 ns    0.071 ns    held in all positions
=========  ======  ==========  ==========  ======================

The func slow worst path lies inside ``u_part2`` and ``u_part3``: from an
active lag-slot register (``u_active.slot_tap``), which sits behind the
configuration clock gate and is clocked 0.30 ns later than the replica
register it feeds, through the lag select and replica sum. The partition
alone signs off this path with 0.156 ns, so the flat run shows about
0.15 ns more skew than the partition's own analysis. It meets timing, but
with no margin; this is listed as an open item.

The bus plan check found all 33 buses routed as planned, with no
feedthrough. The thinnest clk bus is the readback and coefficient-write
bus of ``u_part3`` (3.670 ns against 0.375 ns), and the thinnest ring bus
keeps 30.7 ns against 2.0 ns.

The first flat run, on the layout of commit ``d3a291d``, had missed the
functional scan budgets (4.03 ns against 3.0 ns at ``u_part3``) and the
exchange input's minimum delay (-5 ps at ``u_part1``, fast corner). Both
budgets were changed in ``066a4f2`` (doc/budgets.rst).
