Trial of 17 cycles at the fast grade
====================================

At commit ``e15d042`` the replica datapath selects the lags and adds them in
one stage that ends on the replica register (``xtc_replica``), which gives
the partition 17 cycles of latency. Later commits split that stage in two
(18 cycles). This trial lays out the partition of ``e15d042`` at the fast
grade's core clock to decide whether the single stage can stay.

The partition was synthesized, floorplanned, placed, given its clock tree
and routed globally and in detail by ``make partition-global-route`` and
then ``make partition-route``, with ``THREADS=2 CPUS=8-9``, in a clean
clone of ``e15d042``. GRADE was not set, so synthesis and every stage read
the fast grade: ``clk`` at 6.666 ns with 0.2 ns setup uncertainty and 5%
derates. The routed database was extracted by the flow's own target
(``build/partition/5_2_route.slow.spef`` and its other corners). The whole
run took under two minutes, the clock tree stage being the longest at
23 s. The ECO stages, the final stage and the sign-off were not run.

Setup by stage
--------------

Figures are at the slow corner in func mode, with ``scan_en`` and
``test_mode`` held low, as each stage's own report gives them. Clocks are
ideal up to detailed placement and propagated from the clock tree on. The
flow does not time the routed database itself, so that row is a query of
the routed database on the extracted parasitics.

=============================  =========  =========  ============================================
Stage                          WNS (ns)   TNS (ns)   Worst path
=============================  =========  =========  ============================================
Synthesis, on its estimate     -0.09      n/a        not reported by path
Global placement, no repair    -0.762     -2.961     ``u_cancel_high.own_delay3[0]`` to
                                                     ``u_cancel_high.cleaned[6]``
Detailed placement             +0.328     0          ``u_ports.smp_data_q[19]`` to
                                                     ``nbr_out_hi[7]``
Clock tree, before repair      -0.002     -0.002     as above
Clock tree                     +0.012     0          ``smp_data[17]`` to
                                                     ``u_ports.smp_data_q[17]``
Global route, first            +0.035     0          ``nbr_in_lo[10]`` to
                                                     ``u_ports.nbr_lo_q[10]``
Global route                   +0.038     0          as above
Detailed route, extracted      +0.028     0          ``nbr_in_hi[9]`` to ``u_ports.nbr_hi_q[9]``
=============================  =========  =========  ============================================

From detailed placement on, the worst path is a port path. Commit
``e15d042`` still budgets 5.5 ns outside the partition on its core-clock
ports, which leaves 0.966 ns inside at 6.666 ns, and the later commits
budget 4.6 ns. These figures therefore measure the budgets of that commit
and say nothing about the replica. At the fast corner setup is +0.545 ns
after the clock tree and +0.586 ns after the global route.

Replica path
------------

The replica figures come from ``report_checks`` to the D pins of
``g_replica*.u_replica.replica*`` (60 registers in four copies). Each
stage's database is read the way that stage reads it: the slow kit with
placement estimates up to detailed placement, and after that both corners,
propagated clocks and the stage's own parasitics. The query gives the
flow's own WNS at detailed placement and at the clock tree. At the global
route it gives +0.031 ns, where the flow gives +0.038 ns, so the replica
figure of that row may be a few ps off.

===========================  ======================================  ============================  ==========
Stage                        Worst replica endpoint                  Start point                   Slack (ns)
===========================  ======================================  ============================  ==========
Global placement, no repair  ``g_replica[3].u_replica.replica[13]``  ``u_active.slot_enable[20]``  +0.326
Detailed placement           ``g_replica[2].u_replica.replica[12]``  ``u_active.slot_enable[14]``  +0.467
Clock tree                   ``g_replica[0].u_replica.replica[13]``  ``u_active.slot_enable[5]``   +0.383
Global route                 ``g_replica[0].u_replica.replica[13]``  ``u_active.slot_enable[5]``   +0.436
Detailed route, extracted    ``g_replica[3].u_replica.replica[13]``  ``u_active.slot_tap[100]``    +0.358
===========================  ======================================  ============================  ==========

On the routed database the replica is the partition's worst path between
registers. The next are ``g_replica[3].u_replica.replica[14]`` at
0.399 ns and ``u_cancel_low.low_part_low[20]`` at 0.376 ns. The path runs
from the lag slot's tap register through the tap decode and the and-or
select of ``xtc_replica``, then through the carry chain of the six-lag
sum, and it takes 5.676 ns from clock pin to D::

    Startpoint: u_active.slot_tap[100]$_DFF_PP0_
    Endpoint: g_replica[3].u_replica.replica[13]$_DFF_PP0_
    Corner: slow
                       0.066    0.001    1.226 ^ u_active.slot_tap[100]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         5    0.023    0.166    0.436    1.662 ^ u_active.slot_tap[100]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         3    0.022    0.312    0.393    2.055 ^ _22882_/Y (sg13g2_nor2b_1)
         4    0.019    0.227    0.317    2.372 v _22883_/Y (sg13g2_nand2b_1)
         6    0.043    0.572    0.557    2.928 ^ _23189_/Y (sg13g2_nor2_1)
         1    0.004    0.172    0.268    3.196 v _23658_/Y (sg13g2_a22oi_1)
         1    0.011    0.123    0.169    3.366 ^ _23661_/Y (sg13g2_nand4_1)
         3    0.024    0.342    0.363    4.110 ^ _23678_/X (sg13g2_xor2_1)
         3    0.015    0.074    0.248    5.934 v _23987_/X (sg13g2_a21o_2)
         2    0.010    0.083    0.252    6.744 ^ _24223_/X (sg13g2_a21o_1)
         1    0.004    0.100    0.158    6.901 ^ _24224_/Y (sg13g2_xnor2_1)
                       0.100    0.000    6.902 ^ g_replica[3].u_replica.replica[13]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                         6.902   data arrival time
                       0.069    0.001    7.761 ^ g_replica[3].u_replica.replica[13]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                               -0.200    7.561   clock uncertainty
                                0.035    7.595   clock reconvergence pessimism
                               -0.336    7.259   library setup time
                                         7.259   data required time
                                         0.358   slack (MET)

In release 1.3, at 7.5 ns, the same endpoint kept 0.640 ns in sign-off.
On the layout of commit ``c97566b`` the same path took 6.360 ns from clock
pin to D (Partition and flat timing agreement). The trial's netlist was
synthesized for 6.666 ns, and its path is 0.68 ns shorter. How much of that
comes from synthesis and how much from repair was not separated.

Hold on the routed database, before the ECO stages, is +0.249 ns slow and
+0.004 ns fast (a port input). The replica endpoints keep at least
0.462 ns at the fast corner, well above the ECO stages' hold margin of
0.08 ns, so the hold repair should not pad the replica paths. That was
not checked, because the ECO stages were not run.

Cells, area and repair
----------------------

=====================================  ===========================  ===========================
Figure                                 Release 1.3 (7.5 ns)         Trial (6.666 ns)
=====================================  ===========================  ===========================
Cells synthesized                      16,935                       16,969
Standard cells placed with 288         21,124, final                21,268, routed, before the
spares, no fill                                                     ECO stages
Hold and delay cells in them           306                          149
Cell area placed                       364,302 um2                  364,948 um2
Utilization with spares                55.3%                        55.3%
Global route overflow, first and       0 and 0                      2 and 2
after repair
Router violations                      0                            0
=====================================  ===========================  ===========================

The trial holds 301 more cells than the release once the hold and delay
cells are left out of both, and 0.2% more cell area. The setup repair at
detailed placement sized 405 cells up and 821 down, and the cell area fell
by 2.0%. At the clock tree it sized 110 cells up and 111 down, and at the
global route 146 up and 86 down.

The replica cone counts every combinational cell between the replica
registers' D pins and the registers that launch into them, over all four
copies. Cells that the cone shares with other logic are counted too.

=====================================  ===================  ===================
Replica cone                           Before repair        After global route
=====================================  ===================  ===================
Cells                                  6,372                6,800
Cell area                              61,347 um2           64,531 um2
Cells above drive strength 1           19                   40
``sg13g2_buf_1``                       391                  838
=====================================  ===================  ===================

Repair added 428 cells to the cone, nearly all of them drive-1 buffers,
and 5.2% of its area. It sized 21 cells up. The replica did not need heavy
upsizing.

The flow prints no power estimate at these stages, and none was made.

Conclusion
----------

The 17-cycle replica closes at 6.666 ns in the partition. The replica keeps
+0.358 ns on the routed database at the slow corner in func mode, and the
partition meets setup at every stage from detailed placement on without
heavy upsizing. So the partition gives no reason to split the replica
stage.

Note that this is a placed and routed trial and not a sign-off. The flow
does not time the partition and the top flat, and the top was not built,
so flat timing at 6.666 ns is unchecked. A partition that passes alone does
not prove that the flat design closes. In release 1.3 the two agreed
within 50 ps on this same endpoint. The standard grade bars flat setup at
release 1.0's 0.450 ns. No bar is set for the fast grade at this commit,
and the replica's 0.358 ns would fall below that one.

Not run or unchecked
--------------------

* The shift and func ECO stages, the final stage, the final timing of each
  mode and the sign-off were not run, so hold after repair, setup after
  the hold cells and the sign-off's own extraction are unchecked.
* The top, its timing and flat timing were not run.
* Shift mode was not timed at any stage.
* The 4.6 ns port budgets of the later commits were not applied. With them
  the repair would spend its effort elsewhere, and the replica figures can
  move.
* The repair rebuilt 41 cones of logic at detailed placement, and the
  equivalence check of the trial's netlist against the RTL was not run.
* The global route left two gcell edges one track over their adjusted
  capacity, in the window logic (``u_window_own_low``, ``u_window_high_nbr``).
  The detailed route closed with no violation and no antenna fault.
* Power was not estimated.
