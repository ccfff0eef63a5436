Flat timing and bus plan on the routed design
=============================================

Release 1.4: flat hold at the fast corner
-----------------------------------------

On release 1.3's layout, flat timing read 0.036 ns of hold at the fast
corner on the top's ``ring_in_data`` input registers and 0.053 ns on its
``corr_data`` ones, where the top's own sign-off read 0.114 and 0.087 ns on
the same paths. Only the launch term differed. The top's port budgets
count from the register clock pin nearest the mean clock arrival of the
top's registers (``at_mean_arrival``, a procedure of the sign-off's SDC
library). The sign-off times the top with each partition as a macro, so
that mean holds
the top's own 1,194 ``clk`` and 191 ``ring_clk`` registers. Flat timing
links each copy to its netlist, and the procedure then took the copies'
registers into the mean too, 12,174 and 947 in all, whose clock arrives
earlier. The budgets thus counted from a register inside a partition, and
every top input's arrival moved earlier:

==================  ==========================  ==========================
Clock, fast corner  Flat, release 1.3           Sign-off
==================  ==========================  ==========================
``clk``             0.963 ns at a register      0.997 ns at a register of
                    of ``u_part0``              ``u_rb_queues``
``ring_clk``        0.674 ns at a register      0.751 ns at
                    of ``u_part3``              ``u_core_reset_ring.stage1``
==================  ==========================  ==========================

Flat timing now reads the top's stand-alone constraints of the hand-off
for each mode and corner, which carry the sign-off's arrival as a number
(Hand-off views read back), in place of the committed constraints, and
then reads the parasitics only once, after them. A first run read them
before and after, as the committed constraints need, and the second read
of each copy's file added to the first, so that the partitions' wire
capacitance doubled and func setup fell to -0.619 ns on a partition's
reset tree. With the committed constraints in between, the second read
left the capacitance at the file's value, for a cause that was not
traced. The script now holds the clock root net of every copy to the
capacitance that its file gives and fails otherwise, which a run with the
double read did (0.131 pF against 0.065 pF).

On release 1.4's layout, ``make eco-flat`` gave (setup and hold WNS, ns):

=========  ======  =============  =============  ==================
Mode       Corner  Before         After          Top's sign-off
=========  ======  =============  =============  ==================
func       slow    0.640 / 0.164  0.640 / 0.174  1.467 / 0.174
func       typ     2.129 / 0.093  2.099 / 0.135  2.099 / 0.135
func       fast    2.480 / 0.036  2.442 / 0.087  2.442 / 0.087
shift      slow    1.117 / 0.164  1.117 / 0.174  2.187 / 0.174
shift      typ     3.601 / 0.093  3.601 / 0.135  4.218 / 0.135
shift      fast    5.029 / 0.036  5.029 / 0.087  5.352 / 0.087
=========  ======  =============  =============  ==================

Flat hold now equals the top's own sign-off at every corner. Setup at the
fast and typical corners moved by the same shift, against the top's
inputs, and the worst flat setup at the slow corner lies inside the
partitions, where the top's sign-off does not look. All 33 buses hold
their margin and the skew at the partitions' pins stays within 0.15 ns.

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
