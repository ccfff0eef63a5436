Partition port budgets
======================

The partition ``xtc_partition`` is placed four times, every copy in R0 with
the same pin edges and the same timing views, so one set of port budgets
serves all four positions. Each budget is written for the route of the
position that is farthest from the partition's pins. Every partition port
is registered at the partition edge, so the partition needs little time of
its own and the top, which carries the long routes, gets most of the
period.

A budget is the external delay at the partition pin. It counts from the
mean clock arrival at the partition's registers, as the constraints set it
with ``at_mean_arrival``. The top's clock tree is balanced so that its port
registers and the partitions' registers see the clock within the skew given
below.

Budgets
-------

Delays are in ns. Inputs are driven by ``sg13g2_buf_4``, outputs carry a
load of 10 fF. The driver of ``clk`` takes an edge of 0.5 ns at its own
input, so that the partition sees a clock edge no faster than the top
delivers (Clock at the partition pins). The minimum delay of every core-clock input is -0.1 ns,
because a top register may be clocked up to 0.1 ns before the partition's
mean arrival, and of every other port 0.0 ns. Flat timing of the first
routed design found the exchange input of ``u_part1`` changing 5 ps before
the edge at the fast corner, which a minimum of 0.0 ns did not allow.

=====================================  ========  =====  =========  ===========
Ports                                  Clock     Way    Max delay  Share
=====================================  ========  =====  =========  ===========
``smp_valid``, ``smp_first``,          clk       in     4.6        1.866/2.675
``smp_apply``, ``smp_data``
``nbr_in_lo``, ``nbr_in_hi``           clk       in     4.6        1.866/2.675
``nbr_out_lo``, ``nbr_out_hi``         clk       out    4.6        1.866/2.675
``cln_valid``, ``cln_first``,          clk       out    4.6        1.866/2.675
``cln_data``
``rb_valid``, ``rb_data``              clk       out    4.6        1.866/2.675
``cw_valid``, ``cw_data``              clk       in     4.6        1.866/2.675
``ring_in_valid``, ``ring_in_data``    ring_clk  in     22.0       16.8
``ring_out_valid``, ``ring_out_data``  ring_clk  out    22.0       16.8
``scan_en``, ``test_mode``,            clk       in     73.33% of  24%
``scan_in[0]``                                          period
``scan_in[1]``                         ring_clk  in     73.33%     24%
``scan_out[0]``                        clk       out    73.33%     24%
``scan_out[1]``                        ring_clk  out    73.33%     24%
=====================================  ========  =====  =========  ===========

The share is the time left to the partition between the pin and its own
register: the period less the setup uncertainty (3% of the period) and the
budget, given for the fast grade (6.666 ns) and the standard grade (7.5 ns).
The data budgets are one set in ns for both grades. Up to release 1.4 they
were 5.5 ns, which at 6.666 ns left the partition 0.966 ns and failed its
input registers by 0.297 ns (Release 1.4 at the fast grade, in runs/). Scan
shift runs both clocks at 40 ns and keeps the same budgets in ns, which then
leave more room.

Figures
-------

The budgets rest on these slow-corner figures (1.08 V, 125 C).

=================================================  ==========
Item                                               Value
=================================================  ==========
Register clock to output                           0.35 ns
Buffer with a short wire                           0.20 ns
Register setup, with the scan multiplexer          0.40 ns
Repeated Metal3 or Metal4 wire                     0.57 ns/mm
Clock skew between a top and a partition register  0.15 ns
Late derate on cells and wires                     5%
Setup uncertainty, clk (standard, fast)            0.225 ns, 0.2 ns
Setup uncertainty, ring_clk                        1.2 ns
=================================================  ==========

The wire figure is the plan's repeated wire, which covers 3.5 mm in about
2 ns. The skew is 2% of the core period.

Core clock interfaces
---------------------

The longest routes follow the floorplan of the implementation plan. The
input bus reaches ``u_part2`` and ``u_part3`` over about 2.7 mm. The
exchange between ``u_part0`` and ``u_part1`` runs about 2 mm with a station
in channel c01, so one leg is at most about 1.5 mm. The cleaned samples of
``u_part0`` run about 1.5 mm to the south strip. The readback and
coefficient write buses reach ``u_part3`` through c23, the south strip and
the east strip, which is taken as 2.7 mm.

The top's need is the time from its register to the partition pin (inputs)
or from the pin to its register (outputs), derated and with the skew added.
The partition's need is an input buffer and the register setup (0.63 ns
derated), or the register's clock to output and an output buffer
(0.58 ns derated).

==================  ==========  ===========  ========  =========
Interface           Route       Top's need   Budget    Top spare
==================  ==========  ===========  ========  =========
``smp_`` in         2.7 mm      2.35 ns      4.6 ns    2.25 ns
``cw_`` in          2.7 mm      2.35 ns      4.6 ns    2.25 ns
``nbr_in_`` in      1.5 mm      1.63 ns      4.6 ns    2.97 ns
``rb_`` out         2.7 mm      2.19 ns      4.6 ns    2.41 ns
``nbr_out_`` out    1.5 mm      1.47 ns      4.6 ns    3.13 ns
``cln_`` out        1.5 mm      1.47 ns      4.6 ns    3.13 ns
==================  ==========  ===========  ========  =========

The partition keeps 1.866 ns at the fast grade against its need of at most
0.63 ns, so about 1.2 ns is spare on its side. The top's side keeps at least
2.25 ns spare, because its routes may detour round the SRAM strips, which
block Metal1 to Metal4. The worst whole path, the input bus to ``u_part3``,
needs 2.35 + 0.63 + 0.2 = 3.18 ns of the 6.666 ns period, far inside the 5%
of the period (0.333 ns) that every bus must keep in hand.

Configuration ring
------------------

The ring links the partitions to each other directly, ``u_part<k>``'s east
pins to ``u_part<k+1>``'s west pins, with no top register between them. The
longest link, from ``u_part3`` back to the top region, is about 2.7 mm
(1.62 ns derated). On a direct link the sender's output budget must cover
the wire and the receiver's share, and the receiver's input budget the
sender's share and the wire. With 22 ns each way and a share of
40 - 1.2 - 22 = 16.8 ns, both come to 18.4 ns, below the 22 ns budget.

Test ports
----------

The scan chains run from the top's ports to the partitions' pins with no
register between them. The partition's scan and test budgets are 73.33% of
the clock period (5.5 ns at the standard grade and 4.89 ns at the fast
grade in functional mode), and the top's own are 20%. In functional mode
the chains are still timed, so the route from a top port to the farthest
partition pin must fit in 5.5 - 1.5 = 4.0 ns, or 4.89 - 1.33 = 3.56 ns at
the fast grade. A budget of 40% (3.0 ns) left 1.5 ns for that route and
was missed in flat timing (4.03 ns at ``u_part3``'s ``scan_in[0]``). In scan
shift the top keeps 29.3 - 8 = 21.3 ns for the same route.

Resets and clock crossings
--------------------------

The resets are asserted asynchronously and released through each level's
own synchronisers, so their assertion paths are bounded rather than timed
to a clock. The partition bounds the path from its ``rst_n`` and
``ring_rst_n`` pins at 5.0 ns and the top bounds the path from its ports,
the route to the partition pins included, at 7.5 ns. The whole path to the
farthest register is then at most 12.5 ns, within the minimum reset length
of two core cycles (15 ns at the standard grade, 13.33 ns at the fast).

Paths between ``clk`` and ``ring_clk`` end in a two-flop synchroniser or in
data that is held while its qualifier passes one. They are bounded at one
core period of the grade (7.5 or 6.666 ns), with the clock latency left out,
and carry no hold
check. Held data then settles before the first edge at which the
synchronised qualifier can take it.

Clock at the partition pins
---------------------------

The top's trees deliver ``clk`` and ``ring_clk`` to each copy's pins with
the transitions and insertion delays below, measured by ``make
flat-timing`` on the routed layouts of release 1.3, run R9. The
transition is the largest at the loads of the pin over the four copies.
The insertion delay runs from the top's clock port, early to late, over
the four copies. The partition's own analysis models the edge with its
port driver, which gives the transition in the last column at the same
loads.

======  ==========  =============  ==================  ===============
Corner  Clock       Transition     Insertion delay     Port driver's
                    (ns)           (ns)                transition (ns)
======  ==========  =============  ==================  ===============
slow    clk         0.060          1.028 to 1.191      0.076
slow    ring_clk    0.076          0.877 to 0.983      0.109
typ     clk         0.037          0.652 to 0.778      0.055
typ     ring_clk    0.053          0.573 to 0.650      0.067
fast    clk         0.025          0.441 to 0.541      0.042
fast    ring_clk    0.041          0.400 to 0.464      0.043
======  ==========  =============  ==================  ===============

In release 1.3 the partition's tree begins with one sg13g2_buf_8, which
loads the clock pin with 17.9 fF, and every copy's pin gets a faster edge
than the partition's port driver models. That edge moves
the partition's own slack by less than 1 ps, because it is common to
launch and capture of every internal path and the port delays count from
a register's clock pin. The partition's worst internal path
(``g_replica[3].u_replica.replica[13]``) reads 0.640 ns in its own
sign-off and 0.640 ns flat in ``u_part0``, ``u_part1`` and ``u_part3``.

Measured skew
-------------

``make port-skew`` takes the latest clock arrival at the registers on both
sides of every data pin of every copy, from the flat timing at the slow and
the fast corner, and holds the skew from the launching to the capturing
register to 2% of the clock's period (0.15 ns on ``clk``, 0.8 ns on
``ring_clk``). It also reports the spread of each level's port registers.
``make port-skew-bad-input`` clocks ``u_part3`` 0.3 ns late and passes only
if the check then fails.

The top's tree keeps its sinks, each partition pin at its views' latency,
within its own limit, and a copy's port registers spread by another
0.064 ns, so the two can add. On the routed top of commit ``3db7102``
three interfaces missed at the slow corner: the readback of ``u_part3``
(+0.228 ns, its registers early against the top's queue) and of
``u_part2`` (+0.185 ns), and the samples into ``u_part3`` (-0.167 ns).
Release 1.2 bounds the tree's skew at 0.08 ns, because at 0.15 ns the tree
builder clocked the top's ``smp_first`` register up to 0.19 ns after the
partitions' input registers.

The layout therefore aligns the copies after routing, in a stage of its
own (5_3_clock_eco). It times the routed top with the sign-off's cell
library and parasitics, as flat timing does. Each copy's port registers are
taken at the clock pin's arrival plus their own latency, which the
partition's slow view session lists for every port register, and the stage
finds the worst skew to the top's registers on the copy's data pins. Where
that exceeds 0.14 ns it puts in front of the clock pin the buffer
(sg13g2_buf_16, buf_8 or buf_4, each about 0.10, 0.11 or 0.17 ns there)
that leaves the least skew, if the gain is at least 0.01 ns. Only new cells
are placed and only the changed nets are routed again.

On the layouts of release 1.3 (run R9) the stage put two sg13g2_buf_8 in
front of ``u_part0`` and one sg13g2_buf_4 in front of each of the others.
The table gives the worst skew of each copy on ``clk`` before those
buffers (the stage's estimate) and after them (flat timing).

===========  ==================  ==================  ==================
Copy         Stage's estimate    Flat timing, slow   Flat timing, fast
             (slow corner, ns)   corner (ns)         corner (ns)
===========  ==================  ==================  ==================
``u_part0``  -0.294              -0.089              -0.087
``u_part1``  +0.257              +0.122              +0.116
``u_part2``  +0.217              +0.080              +0.079
``u_part3``  +0.214              +0.065              +0.068
===========  ==================  ==================  ==================

Every interface holds 0.15 ns at both corners. At the slow corner the
partitions' clock pins arrive between 1.028 and 1.191 ns, early to late,
after the stage's buffers, and between 0.98 and 1.04 ns before them by
the stage's estimate.

Release 3.0's partition reaches its port registers about 0.09 ns sooner
than release 2.0's (1.01 to 1.07 ns at the slow corner), and its copies
needed about 0.39 ns in front of their clock pins, more than two buffers
gave. The stage now puts up to three buffers in front of a pin, each taken
at the delay that the stage's own logs show (0.10 ns for sg13g2_buf_16 and
buf_8, 0.13 ns for buf_4), and on release 3.0's layout (run R13) it put
three sg13g2_buf_4 in front of every copy:

===========  ==================  ==================  ==================
Copy         Stage's estimate    Flat timing, slow   Flat timing, fast
             (slow corner, ns)   corner (ns)         corner (ns)
===========  ==================  ==================  ==================
``u_part0``  +0.412              +0.107              +0.099
``u_part1``  +0.407              +0.108              +0.115
``u_part2``  +0.407              +0.111              +0.121
``u_part3``  -0.423              +0.077              +0.115
===========  ==================  ==================  ==================

Every interface holds 0.133 ns at both corners. At the slow corner the
partitions' clock pins arrive between 1.458 and 1.646 ns after the stage's
buffers, and between 1.21 and 1.24 ns before them by the stage's estimate.

Since release 3.1 the stage takes the closing grade's port skew,
0.133 ns, as its limit. On release 3.1's layout (run R14, the top's seed 2)
it put one buffer in front of each copy (sg13g2_buf_4 before ``u_part0``
to ``u_part2`` and sg13g2_buf_16 before ``u_part3``), and every interface
held 0.133 ns at both corners, the worst at 0.100 ns.

On release 3.2's layout (run R18, the top's seed 3) it again put one buffer
in front of each copy, sg13g2_buf_16 before ``u_part0`` and ``u_part3``
and sg13g2_buf_4 before ``u_part1`` and ``u_part2``. Before the buffers
the copies spanned -0.213 to +0.225 ns by the stage's estimate, both
bounds at ``u_part2``, with ``smp_data[19]`` from ``u_input_regs.data[67]``
on one side and ``rb_data[13]`` into the top's readback queue on the
other. By the same estimate the buffers left at most 0.095 ns. The table
gives the worst skew of each copy on ``clk`` before the buffers (the
stage's estimate) and after them (flat timing).

===========  ==================  ==================  ==================
Copy         Stage's estimate    Flat timing, slow   Flat timing, fast
             (slow corner, ns)   corner (ns)         corner (ns)
===========  ==================  ==================  ==================
``u_part0``  +0.161              -0.062              +0.057
``u_part1``  +0.184              +0.063              +0.031
``u_part2``  +0.225              +0.082              +0.082
``u_part3``  -0.161              -0.076              +0.069
===========  ==================  ==================  ==================

Every interface on ``clk`` holds 0.133 ns at both corners, the worst at
0.082 ns. At the slow corner the partitions' clock pins arrive between
1.154 and 1.322 ns after the stage's buffers, and between 1.14 and
1.18 ns before them by the stage's estimate.
