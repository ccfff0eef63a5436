Margin recovery in release 1.2
==============================

Release 1.1 gave up timing margin at both levels, and its causes are traced
in the margin trace (Timing margin from release 1.0 to release 1.2). This
record follows the layout runs that recovered it. The RTL, the ports, the
pins and the outlines stay those of release 1.0, and the spare cells those
of release 1.1. Every run is on 8 threads, and the figures are the flow's
own final timing of each sign-off mode (stage ``6_final_func`` and
``6_final_shift``, extracted wires, the sign-off's constraints), at the
slow corner unless a column says otherwise.

Runs
----

=====  ==========  ===================================================  =================  =================  ============
Run    Flow        Change against the run before                        Partition func,    Top func, shift    Overflow,
                                                                        shift (ns)         (ns)               partition /
                                                                                                              top
=====  ==========  ===================================================  =================  =================  ============
M1     on 5d98cfb  sign-off Liberty and func case analysis in every     0.354, 0.197       -1.848, -2.068     6, 3 /
                   repair, shift ECO on the routed layout, spare                                              0, 0
                   flops off the tree's balancing, timing weights
M2     4633f2a     high-fanout nets rebuilt as trees by place           0.315, 0.552       0.790, 0.385       5, 3 /
                                                                                                              26, 92
M3     fd47d70     hold repaired only on the routed layout, in an ECO   0.413, 0.537       1.011, 1.432       5, 3 /
                   stage of each mode                                                                         13, 6
M4     on fd47d70  less cell density in front of the SRAM pins and at   0.576, 0.029       1.231, 0.992       7, 3 /
                   the ends of c01 and c23                                                                    0, 0
M5     on fd47d70  a free site beside the partition's a22oi and and4    0.417, 0.224       -1.273, -1.476     0, 0 /
                   cells (taken back)                                                                         30, 147
M6     d0422b2     as M4, shift ECO keeps 0.2 ns of setup               0.576, 0.343       1.341, 0.932       7, 3 /
                                                                                                              19, 8
M7     on b646bfd  partition pins frozen from release 1.0, spare        0.289, 0.604       1.490, 1.568       1, 1 /
                   clock chains spread towards far groups, clock ECO                                          3, 2
                   buffers in their strip, tree skew bound 0.08 ns
M8     b646bfd     shift ECO first, then func, which steps hold cells   0.531, 0.604       1.402, 1.544       1, 1 /
                   down where they cost func setup                                                            12, 1
M9     d8ca35a     block diodes again in each ECO stage                 0.531, 0.604       1.402, 1.546       1, 1 /
                                                                                                              12, 1
M10    on d8ca35a  partition spare groups fixed to release 1.1's        0.524, 0.225       0.997, 1.721       0, 0 /
                   twelve                                                                                     0, 0
M11    c52d560     hold cells stepped down on paths under 1.3 ns of     0.524, 0.225       1.237, 1.715       0, 0 /
                   setup, not 0.6 ns                                                                          0, 0
=====  ==========  ===================================================  =================  =================  ============

Overflow is that of the global route after its first pass and after
repair, in tracks. M6 was signed off and failed on the partition's frozen
pins, on two nets without parasitics and on the clock slew at two spare
flops of the east strip, which M7 mends. M8 was signed off and failed on
one antenna at the top, on a net from a tie cell that the global route's
repair had put 480 um from a pin of ``u_part0`` with no diode beside the
pin. From M9 on each ECO stage gives such pins a diode. Its spare list
then showed 13 groups in the partition, because the new placement had
moved the control blocks' centres enough to add a group for ``g_stats``
and to trade ``grid11`` for ``grid12``. From M10 on the partition's groups
are those of release 1.1 by name. M11 is the release layout.

Repair on the sign-off's view
-----------------------------

Every step of the flow now reads the platform's cell Liberty and the SRAM
views that the sign-off reads, and every repair up to the routed layout
reads the func mode's constraints with ``scan_en`` and ``test_mode`` held
low. The partition's timing views keep both free, because the top times
either mode through the same view. The first run on that view (M1) showed
what the free test inputs had hidden: the top's core reset reached the
output registers through a chain of some 70 buffers and missed recovery
by 1.85 ns::

    u_core_reset.stage2$_DFF_PN0_/Q  2.344
    _2645_/X (sg13g2_mux2_2)         2.625
    rebuffer1648/X ... load_slew3124/X (68 single-fanout buffers)
    u_output_regs.det_data[12]$_DFF_PP0_/RESET_B  10.655  slack -1.848

Synthesis had buffered the reset for fanout alone, without regard to place,
and repair had strung that tree through the strips. From M2 on, each net
with 64 loads or more, once followed through its buffers, is rebuilt before
the placement's repair as a tree split by place into groups of eight, with
a buffer at each group's centre. This took the top's core reset, the scan
enables of both levels, ``corr_valid`` and four other nets. Recovery at the
top then met with 1.6 ns to spare.

Shift is repaired afterwards on the routed layout, in the stage
``5_4_shift_eco``, with the shift mode's constraints: hold of the scan
chains and the test-mode reset bypass, and setup with 0.2 ns in hand since
M4 left the partition's bypass 0.029 ns from its limit.

Hold on the routed layout
-------------------------

In release 1.1 the hold repair after the global route padded 204 top
endpoints with 317 cells, because the global route's estimates clocked the
input registers 0.3 ns later than the routed wires do (Margin trace, Hold
cells on the top's worst path). From M3 on, no hold repair runs on the
global route. Hold is repaired after routing in an ECO stage of each mode
on the extraction of the routed layout (``5_4_shift_eco``, then
``5_5_func_eco``). This took the top's global-route overflow after repair
from 92 to 6 tracks and its func setup from 0.79 to 1.01 ns.

The hold repair pads in whole delay cells. In M7 the shift round grew a
delay cell on the partition's input ``smp_data[18]`` to 0.77 ns at the slow
corner, and that path kept 0.289 ns of setup with 0.270 ns of hold at the
fast corner, against a margin of 0.08 ns. From M8 on the func round runs
last, and steps each hold cell (``hold*``) or port buffer (``input*``) on a
path under 0.6 ns of setup down a list of smaller cells while its hold
slack stays over the margin and its setup slack grows. It stepped down
three cells, and the partition's setup went back to 0.531 ns. On M10 the
top's worst path, from ``corr_valid`` into ``smp_data[56]``, kept 0.997 ns
behind a 0.61 ns delay cell from the tree stage's hold repair, above that
guard. From M11 on the guard is 1.3 ns, which steps down cells on paths
below the top's target of 1.138 ns as well: six at each level, and the
top's setup rose to 1.237 ns.

Clock tree with spare flops
---------------------------

The spare flops are taken off the tree before it is built and hung on it
afterwards (Implementation plan, Spare cells). The cause run X1 of the
margin trace builds release 1.1's top with this change alone, and the tree
is back to release 1.0's depth (12 levels, against 16). On the release
layout the far groups first took one buffer beside the tap, and the east
group's clock pins then saw a slew of 0.28 ns at the typical corner,
against a limit of 0.15 ns (sign-off run 7a). From M7 on a chain has a
buffer for every 200 um at least, spread towards the group.

Two more changes of M7 bear on the partitions' clock pins. The clock ECO's
buffer in front of ``u_part1`` had been legalised 632 um away, because the
west strip's fence keeps out cells that are no members, and it now joins
the strip's group first. At a skew bound of 0.15 ns the tree builder
clocked the top's ``smp_first`` register 0.16 to 0.19 ns after the
partitions' input registers, over the budgets' 0.15 ns, and the bound is
now 0.08 ns.

Global route with timing weights
--------------------------------

Both levels route with timing weights again. The router ends its rounds
once every gcell edge has a physical track, and counts edges over the
adjusted capacity as overflow. Three changes were made at the causes, each
judged at the global route:

* Hold cells no longer pile up at the mouth of c01, since hold waits for
  the routed wires (M3): top 92 tracks after repair to 6.
* Cells stand at 50% density in a 20 um band in front of each SRAM's pin
  edge, and at 40% over the first 100 um of c01 beyond its keepout and the
  last 100 um of c23 below the notch (M4): top 0 and 0, partition 7 and 3.
* A free site beside each of the partition's a22oi and and4 cells, which
  form a wide and-or mux 100 um from its west edge (M5): partition 0 and 0,
  but the partition lost 0.16 ns of setup and the top, through the
  partition's new views, lost its reset margin and overflowed by 147
  tracks. It was taken back.

M8 ended with 1 track over on one edge of the partition, at that mux
(93.6, 417.6 um), and 12 tracks on 11 edges of the top after the first
pass, 1 after repair, beside the c01 mouth and at the north end of c23.
The release layout (M11) ends with no overflow at both levels, after the
first pass and after repair. The overflow moves with any change to either
level's placement, by tens of tracks at the top as M4 to M10 show, so a
new layout must be judged again at the global route.

Not checked
-----------

The figures are the flow's. The sign-off's for the release layout are in
the release record (Release 1.2 sign-off). No run separated the effect of
each M7 change. On M11 the setup repair after the global route still ran
a short hold pass of its own at the top and added six buffers
(``hold3095`` to ``hold3100``) at scan inputs of the output registers,
which the flow does not ask for there. They were left in, and the func
round on the routed layout takes them in like any other hold cell.
