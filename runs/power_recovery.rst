Power recovery in release 1.3
=============================

Power trace of release 1.2 found two thirds of the partition's power in
registers that are clocked on every edge while they hold their value, a
quarter in the clock tree that drives them, and 2.49 mW of the whole in
spare flops that no function uses. Release 1.3 took the three candidates
that it gave for these (Power trace of release 1.2, Candidates) and left
the function, the ports and the spare cells as they were. The runs below
are on 8 threads, at the typical corner for power and on the bench's
workload, which is unchanged.

Changes
-------

Readback and read-data registers clocked only when they load
  The readback's queue entries, write-back FIFO entries, launch words,
  last address and beat shifter (435 registers in each partition) and the
  SRAM wrappers' read-data registers (112 bits, 94 of them kept by
  synthesis) were clocked on every edge. Each now has a clock gate of the
  wrapper's kind, opened by its own load condition: one gate for each
  queue and FIFO entry (24), one for each launch word, one for the last
  address and one for the beats, and in each SRAM wrapper a gate opened by
  a registered read strobe on the edge that ends a read. The SRAM's
  output changes only after a read, so the register loads what it held
  before. ``rb_valid`` and ``rb_data`` are port registers and stay on the
  free clock: behind the beat gate they had moved the ``rb_`` outputs'
  arrival 0.163 and 0.166 ns from the partition's other port registers in
  flat timing, against a limit of 0.15 ns (run W3). The readback's
  register bit-edges in the workload fell from 4.52 to 1.00 million
  (workload activity of release 1.2 and of release 1.3, Register loads).

Spare clock chains shut in functional mode
  Each spare group's chain now starts with a clock gate whose enable a
  tie-low cell holds shut and whose test enable is ``scan_en``. The spare
  flops and their chains take no clock in func, and a fix that takes a
  spare flop ties its group's enable high as well, by metal
  (Sorrento-XTC implementation plan, Spare cells).

Measured savings
----------------

Each change was measured by the sign-off's power check on its first
layout, and all together on the release layout.

====  ==============================================  ==============  ================  =====================
Run   Layout                                          Partition (mW)  Top with four     Note
                                                                      partitions (mW)
====  ==============================================  ==============  ================  =====================
W0    release 1.2, run M11                            20.620          92.353            sign-off
W1    clock gates on readback and read data           18.093          not run           ``--only power``
W2    W1 and gated spare clock chains                 17.664          about 79.5        ``--only``, top's own
                                                                                        8.81 mW
W3    W2, closure of both levels                      17.870          80.144            ``make signoff``
W4    ``rb_`` port registers on the free clock, top   17.762          79.895            release layout
      closure, routed-load repair at the top
====  ==============================================  ==============  ================  =====================

W1 and W2 were judged by ``signoff run --only`` on their partition alone;
W2's top figure adds the top's own 8.81 mW, from a run of the top's power
check, to four partitions. W3 is the first whole ``make signoff`` (both
levels SIGNOFF PASS, the port skew script failed, see above). W4 is the
release layout: its partition figures come from its whole sign-off run,
the top's from a run of its size, placement, routing, power, slack and
constraint checks, and the release run gives both again (Release 1.3
sign-off).

By class of cell, on W4 against W0 (power_1.2_*.rst and
power_1.3_*.rst, written by ``make power-trace``):

======================================  =============  =============  =============  =============
Class                                   Partition 1.2  Partition 1.3  Top's own 1.2  Top's own 1.3
======================================  =============  =============  =============  =============
Registers, bus stations included        13.740         11.527         4.590          4.632
Clock tree of ``clk``                   4.919          4.511          3.292          3.117
Clock tree of ``ring_clk``              0.049          0.057          0.131          0.150
Clock gates                             0.036          0.142          0.118          0.137
Spare clock chains and spare flops      0.396          0.000          0.891          0.000
SRAMs                                   0.945          0.945          n/a            n/a
Multipliers, adders and other logic     0.263          0.283          0.199          0.197
Repeaters, other buffers, hold cells    0.272          0.297          0.653          0.616
Total                                   20.620         17.762         9.873          8.847
======================================  =============  =============  =============  =============

In the partition the readback's registers fell from 2.505 to 0.715 mW and
the banks' and coefficient SRAM's registers from 0.854 to 0.437 mW. The
leaf buffers of the tree that fed them fell with them, by 0.41 mW, while
the 43 new gates (31 in the RTL, 12 at the spare chains) take 0.106 mW.
1,092 of the partition's 2,967 registers (36.8%) now stand behind a gate,
against 548 (18.5%). The SRAM accesses, the multipliers and the data
paths did not change, and neither did the workload.

Costs
-----

==============================  =================  =================  ==========================================
Figure (sign-off)               Release 1.2        Release 1.3        Cause
==============================  =================  =================  ==========================================
Partition cells, synthesized    17,994             16,935             some 400 hold multiplexers gone, 31 gates
                                                                      and 3 read strobes added
Partition cell area, placed     366,743 um2        364,302 um2        as above, with 12 spare gates and ties
Partition wire length           1.010 mm x 1,000   1.059 mm x 1,000   placement density 0.55 in place of 0.60
Top wire length                 0.950 mm x 1,000   0.986 mm x 1,000   new placement (seed 3, bands)
Partition clock latency         0.992 ns           1.271 ns           gated branches, one gate and one buffer
                                                                      deeper, move the mean arrival
==============================  =================  =================  ==========================================

The gated branches arrive later than the free ones, and the partition's
port budgets count from the mean arrival of all its registers. On the
first layouts the sample inputs lost 0.07 ns to that, down to 0.37 ns in
the flow's view, because hold repair had slowed their port buffers to the
smallest size on a 500 um wire. The inputs now take ``sg13g2_buf_4``
buffers that repair leaves alone. The partition's func setup ends at
0.512 ns against 0.524 ns, above its floor of 0.450 ns, and the timing
figures of both levels are in the release notes. Routing took no new
layer and no overflow.

A spare flop that a fix takes into use now needs its group's gate enable
tied high as well, one more metal change, and its clock arrives about
0.15 ns later than before (Sorrento-XTC implementation plan, Spare cells).

Closure on the way
------------------

Each change moved both levels' placement, and the top's global route and
its setup slack moved with it. These runs decided the closure, all judged
at global route or on the flow's final timing before the sign-off:

* The partition's outline had followed the synthesized area and shrank
  with the new netlist, which put 65 of the frozen pins outside it. It is
  now release 1.0's outline, fixed in the settings, and the floorplan
  check holds it there. Seen to fail: a frozen height of 940 um and a
  target of 49% each fail the check.
* The tree builder began the partition's tree with an inverter pair, and
  the SRAMs' clock buffers found no leaf, since the walk up the tree took
  buffers only. It now counts inverters.
* The partition's global route ran 3 tracks over on Metal2 in its
  lag-select logic (3 and 1 after repair). At a placement density of 0.55
  it routed with none.
* The top ran 17 and 10 tracks over at the west end of c01, just past the
  band of 100 um. At 160 um none remained there. c23 and the south strip
  under ``u_part3`` then ran 2 to 20 tracks over, each time just past the
  end of a band or at the top of the coefficient-write registers' group,
  and a band along the whole of c23 pushed those registers out above
  ``u_part3`` (327% of capacity there). The bus plan has c23 within a few
  tracks of its capacity, so the top's overflow there follows its
  placement. A lighter row along the south strip under ``u_part2`` and
  ``u_part3`` and bands of 160 um at both channel ends were kept.
* The top's func setup came out between 0.76 and 1.30 ns on those
  layouts, against 1.138 ns, on the path from ``corr_valid`` across the
  die to ``u_shot_ctrl``. With the repair margin at 1.3 ns up to the
  global route and 0.5 ns after it, the four placement seeds gave:

  ====  =================  ========================
  Seed  Overflow, first    Func setup, flow's final
        and after repair   timing (ns)
  ====  =================  ========================
  1     0 and 1            1.317
  2     0 and 0            1.079
  3     0 and 0            1.487
  4     1 and 1            1.018
  ====  =================  ========================

  Seed 3 is taken. Setup still spreads by 0.47 ns over the seeds, and the
  cause of that spread, which lies in the top's clock tree and the
  placement of the shot control, was not separated.
* The top's sign-off found a repair buffer with a routed load of 304.5 fF
  against its limit of 300 fF. Loads and slews of the top are repaired
  once more on routed wires in both ECO rounds, which resized 8 cells.
* The ``rb_`` outputs' port skew, above.

What was not done
-----------------

The candidates of the trace that were not taken, with the reason, are in
Power trace of release 1.2 (Candidates). The biggest is the datapath's
idle gating, about 1.5 mW of each partition on this workload. The clock
tree's levels, leaf sizes and skew bound were not changed and their cost
was not separated.
