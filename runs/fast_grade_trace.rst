Release 1.4 at the fast grade
=============================

The fast grade runs the core clock ``clk`` at 150 MHz: a period of
6.666 ns, 0.2 ns of setup uncertainty and 0.05 ns of hold uncertainty. The
ring clock, scan shift at 40 ns and every port budget in ns stay as they
are. This record times release 1.4's routed databases at that period, with
the project's own timing scripts, and again at the standard grade's 7.5 ns
as the reference. No database was changed.

The databases are those of the release build of commit ``5ea3dcd``: the
partition's ``6_final`` netlist, DEF and parasitics, the changed top
(``build/eco1/top``, run E1) and the partition's timing views of each
corner (``build/partition/final``), each written in a session with only its
own corner loaded. The constraints are those of the present commit, whose
grade switch gives ``core_period`` and ``core_setup_uncertainty``. The
standard grade reproduces the release's figures to the last digit (0.512,
1.467 and 0.640 ns of func setup at the slow corner for the partition, the
top and the flat design).

How it was run
--------------

``runs/fast_grade_trace.sh`` holds every command, and reproduces the run on
a build of release 1.4. It ran once for both grades, on cores 10 to 14 with
5 threads, in 11 minutes. Its results lie in ``build/fast_grade/GRADE``.

* Partition and top: ``flow/final_timing.tcl`` in the router, with
  ``GRADE`` set, one session for each mode and corner. The flow's script
  loads slow and fast in one session, so a route hook loads one corner a
  session instead and adds typ. After the flow's reports, the same session
  lists every setup endpoint up to 1.5 ns and every hold endpoint up to
  0.3 ns, sorts them into the classes below, and runs the period and pulse
  width checks.
* Flat: ``scripts/flat_timing.tcl`` in the timer, one session for each mode
  and corner, as ``scripts/flat.mk`` runs it. It reads the top's
  stand-alone constraints, which were written again at each grade by
  ``scripts/handoff_sdc.tcl`` with ``grade`` among the mode's variables.
* Buses: ``scripts/bus_plan_check.py`` on the func slow flat session.

The flow's constraint reader sets the setup uncertainty to 3% of the
period and adds 5% derates, early and late, as in every release record.
At 6.666 ns that is 0.19998 ns of uncertainty against the constraints'
0.2 ns.

Results
-------

Worst slack in ns. Setup includes recovery. Partition and top are the
flow's final timing (the top's hold there carries the flow's derates, so it
reads 0.083 ns at the fast corner where the sign-off reads 0.087 ns).

=========  =====  ======  ============  ============  ============  ============
Level      Mode   Corner  Setup 7.5     Setup 6.666   Hold 7.5      Hold 6.666
=========  =====  ======  ============  ============  ============  ============
partition  func   slow    0.512         **-0.297**    0.342         0.342
partition  func   typ     0.986         0.177         0.188         0.188
partition  func   fast    1.254         0.445         0.077         0.077
partition  shift  slow    0.263         0.263         0.335         0.335
partition  shift  typ     2.084         2.084         0.197         0.197
partition  shift  fast    3.147         3.147         0.077         0.077
top        func   slow    1.467         0.658         0.174         0.174
top        func   typ     2.099         1.290         0.136         0.136
top        func   fast    2.442         1.633         0.083         0.083
top        shift  slow    2.186         2.186         0.182         0.182
top        shift  typ     4.218         4.218         0.140         0.140
top        shift  fast    5.351         5.351         0.080         0.080
flat       func   slow    0.640         **-0.169**    0.174         0.174
flat       func   typ     2.099         1.290         0.135         0.135
flat       func   fast    2.442         1.633         0.087         0.087
flat       shift  slow    1.117         1.117         0.174         0.174
flat       shift  typ     3.601         3.601         0.135         0.135
flat       shift  fast    5.029         5.029         0.087         0.087
=========  =====  ======  ============  ============  ============  ============

Every func figure moves by the 0.834 ns that the period and uncertainty
give up, and shift and hold do not move. Shift keeps its 40 ns clocks, and
its worst path, the partition's reset bypass bounded at 5.0 ns, stays at
0.263 ns. The crossing bound that the grade now sets in shift mode
(6.666 ns) binds no worst path. Two func setups fail at the slow corner:
the partition alone and the flat design. The top's period check fails as
well (Partition view below), and the buses hold.

Paths by class
--------------

Setup at 6.666 ns, func mode. An endpoint is counted once, with its worst
path. Where a class does not appear at a corner, its worst path keeps more
than 1.5 ns.

==========================  ======  =========  ========  ==========  =======================================
Class                       Level   Corner     Worst     Below 0,    Worst path
                                                          below 0.3
==========================  ======  =========  ========  ==========  =======================================
(a) replica datapath        part.   slow       -0.170    10, 43      ``u_active.slot_enable[18]`` to
                                                                     ``g_replica[3].u_replica.replica[13]``
(a) replica datapath        flat    slow       -0.169    40, 156     the same, in ``u_part3``
(b) SRAM reads              part.   slow       0.169     0, 6        ``u_banks.u_bank1.u_mem`` to
                                                                     ``u_banks.u_bank1.rdata[5]``
(b) SRAM reads              flat    slow       0.170     0, 24       the same, in ``u_part0``
(c) partition input ports   part.   slow       -0.297    64, 115     ``smp_data[20]`` to
                                                                     ``u_ports.smp_data_q[20]``
(c) partition input ports   part.   typ        0.177     0, 55       the same
(c) partition input ports   part.   fast       0.445     0, 0        the same
(c) top ports               top     slow       1.016     0, 0        ``u_output_regs.det_data[6]`` to
                                                                     ``det_data[6]``
(c) partition pins at top   top     slow       1.269     0, 0        ``u_part3/cln_valid`` to
                                                                     ``u_output_regs.det_data``
(d) top's own paths         top     slow       0.658     0, 0        ``corr_valid`` to
                                                                     ``u_input_regs.smp_data[62]``
(d) top's own paths         top     typ        1.290     0, 0        the same
(e) buses                   flat    slow       1.269     0, 0        cleaned output of ``u_part3``
                                                                     (bar 0.333)
others (statistics)         part.   slow       0.142     0, 5        ``u_shot.zone_start_pipe[15]`` to
                                                                     ``g_stats[0].u_stats.acc_p[19]``
==========================  ======  =========  ========  ==========  =======================================

In shift mode the only path under 1.5 ns is the partition's reset bypass
(``rst_n`` into ``u_readback``, 0.263 ns at the slow corner, eight
endpoints below 0.3 ns), at either grade.

Hold does not depend on the period, and every hold figure of both grades
is the same. At the fast corner the least hold is on port paths at every
level: ``smp_data[15]`` into ``u_ports.smp_data_q[15]`` with 0.077 ns in
the partition, and ``corr_data[60]`` into ``u_input_regs.smp_data[60]``
with 0.087 ns flat (0.083 ns in the flow's top). No hold endpoint is below
zero. In the flat design 353 port, 1,856 replica, 1,631 top and 16,964
other hold endpoints keep less than 0.3 ns at the fast corner.

Replica datapath
~~~~~~~~~~~~~~~~

The worst internal path is the one that set release 1.4's flat margin: the
lag select and replica sum from an active lag-slot register into the
replica register. The slot register sits behind the configuration clock
gate and is clocked 0.19 ns later than the replica register, and the sum
takes 6.17 ns at the slow corner. It had 0.639 ns at 7.5 ns and falls
short by 0.170 ns at 6.666 ns. Ten endpoints of each copy fail, all among
bits 12 to 14 of the four replicas, and 40 in the flat design, where the
partition's figure holds to 1 ps. A fix needs the slot register out from behind the
gate, or a shorter sum (a register in the lag select, at one cycle of
latency within the 19-cycle target), which means a new layout of the
partition::

     0.451    1.834 ^ u_active.slot_enable[18]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     0.574    2.689 v _22207_/Y (sg13g2_nand3b_1)
     0.737    3.426 ^ _22236_/Y (sg13g2_nor2_1)
     0.207    5.865 v _22989_/X (sg13g2_a21o_1)
     0.231    6.947 v _23409_/X (sg13g2_a21o_2)
     0.164    7.550 ^ _23521_/Y (sg13g2_xnor2_1)
              7.550 ^ g_replica[3].u_replica.replica[13]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
     1.191    7.857   clock network delay (propagated)
    -0.200    7.657   clock uncertainty
    -0.334    7.380   library setup time
             -0.170   slack (VIOLATED)

SRAM reads
~~~~~~~~~~

The read data registers take the SRAM's 5.57 ns clock-to-output at the slow
corner and one buffer. They keep 0.169 ns, which is 0.978 ns at 7.5 ns, and
none fails, but six endpoints of each copy fall below 0.3 ns. The SRAM's
own access time is most of the path, so no margin can be won in the
layout::

     5.569    6.890 ^ u_banks.u_bank1.u_mem/A_DOUT[5] (RM_IHPSG13_1P_256x48_c2_bm_bist)
     0.288    7.178 ^ rebuffer1192/X (sg13g2_buf_1)
              7.186 ^ u_banks.u_bank1.rdata[5]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
    -0.395    7.355   library setup time
              0.169   slack (MET)

Ports
~~~~~

The partition's input budgets of 5.5 ns leave the partition 0.966 ns at
6.666 ns, against 1.775 ns at 7.5 ns (Partition port budgets, Budgets). The
input paths into ``u_ports`` fail alone at the slow corner, 64 of them
(``smp_*``, ``nbr_in_*`` and ``cw_*``). The worst carries a hold cell of
0.65 ns, which the func ECO added for the budgets' -0.1 ns minimum. The outputs hold
with at least 0.026 ns (``cln_first``). In the flat design the same ports
pass, because the top delivers every partition input within 3.70 ns of the
mean arrival (``u_part3``, ``smp_first``) and no budget is missed. The
failure is therefore one of the split, not of the wires. An input budget
of 5.2 ns or less meets the partition's own paths at this period, and the
worst measured input, 3.70 ns, lies well inside it::

     5.500    6.834 v input external delay
     0.147    6.986 v input4362/X (sg13g2_buf_4)
     0.653    7.638 v hold4751/X (sg13g2_dlygate4sd3_1)
              7.639 v u_ports.smp_data_q[20]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
     1.210    7.876   clock network delay (propagated)
    -0.200    7.676   clock uncertainty
    -0.335    7.341   library setup time
             -0.297   slack (VIOLATED)

The top's own ports keep at least 1.016 ns (``det_data`` outputs against
their 3.0 ns budget), and the partition pins at the top 1.269 ns.

Partition view
~~~~~~~~~~~~~~

The partition's timing view of the slow corner carries a minimum period of
6.861 ns on ``clk`` (``minimum_period`` in ``xtc_partition.slow.lib``;
4.327 ns at typ, 2.884 ns at fast). The top's period check therefore fails
at each of the four copies' clock pins at the slow corner, which the
worst-slack figures above do not show::

    Pin                                    Period   Period    Slack
    u_part0/clk                             6.666    6.861   -0.195 (VIOLATED)

The same check passes with 0.639 ns at 7.5 ns, which is the replica
path's own slack there, so the check clears with the replica paths.

The top's own paths
~~~~~~~~~~~~~~~~~~~

The top's worst path is still ``corr_valid``, which the top reads raw:
from the port, through its buffer tree, into the 96-bit valid mask of
``u_input_regs`` (``smp_data``) and into the shot control
(``u_shot_ctrl.adapt_armed``, 0.715 ns). Its 4.1 ns budget leaves the top
2.37 ns at 6.666 ns. It keeps 0.658 ns at the slow corner, down from
1.467 ns, so it meets timing but not the release's top bound of 1.138 ns,
which was set at 7.5 ns. The next path of the top's own logic keeps
0.888 ns (``u_update_engine.scale_shift`` into ``round_shifted``)::

     4.100    6.567 ^ input external delay
     0.138    6.727 ^ input2578/X (sg13g2_buf_16)
     0.189    6.916 ^ fanout_tree_327_buffer/X (sg13g2_buf_4)
     0.189    7.562 ^ _3096_/X (sg13g2_and2_1)
     0.139    7.701 ^ hold3249/X (sg13g2_buf_1)
              7.702 ^ u_input_regs.smp_data[62]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
    -0.323    8.359   library setup time
              0.658   slack (MET)

Buses
~~~~~

All 33 buses hold their margin of 5% of the period (0.333 ns) at
6.666 ns. The least is the cleaned output of ``u_part3`` with 1.269 ns
(2.078 ns at 7.5 ns), then the strobes with 1.373 ns (2.182 ns) and the
input to ``u_part1`` with 1.511 ns (2.320 ns). The ring-clock buses keep 25.5 ns
and more against 2.0 ns.

Failed or unchecked
-------------------

* The bus plan check fails on the committed constraints at both grades,
  with 24 faults of ``no period for clk``. It reads the core period from an
  unindented ``set core_period`` line, and the grade switch indents it.
  The bus margins above come from a second run that gives the grade's
  period in a file of its own ahead of the constraints.
* ``scripts/flat_timing.tcl`` did not take the grade: it read the
  partition's budgets at 7.5 ns. It now sets ``::grade`` from ``GRADE``
  (default fast, as the flow), for the budget reading and the committed
  constraints alike. That change stands uncommitted in this working tree.
* The top's stand-alone constraints were written again at each grade for
  flat timing. The release's hand-off constraints are those of 7.5 ns.
* The partition's timing views were not written again at 6.666 ns. Their
  arcs do not depend on the period, and the release's views were written
  one corner a session.
* The sign-off command did not run, so its electrical, clock and
  exception checks and its figures at 6.666 ns are not checked. The
  figures here are the flow's, which stand within a few ps of the
  sign-off's at 7.5 ns.
* Setup classes were listed only to 1.5 ns, so a class above that shows no
  worst path.
* Skew at the partitions' pins and the eco path timing were not run
  again. Neither depends on the period except through the 2% skew limit,
  which falls from 0.15 to 0.133 ns and was 0.122 ns at the slow corner.
