Power trace of release 1.2
==========================

Release 1.2 took 92.35 mW at the top with its four partitions and
20.62 mW in the partition, by the sign-off's power runs on the bench's
workload at the typical corner (run M11, the release layout of commit
80e2890). This record says where that power goes, before any change. Its
tables are generated and stand beside it:

* ``power_1.2_xtc_partition.rst`` and ``power_1.2_sorrento_xtc.rst``, by
  ``scripts/power_trace.py`` from each level's sign-off folder (report,
  ``power/instances.tsv``, the workload's pin activity and the final
  netlist):

  .. code-block:: sh

     scripts/power_trace.py xtc_partition build/signoff/xtc_partition \
       --run "M11 (release 1.2)" --shots 8 --out runs/power_1.2_xtc_partition.rst

* ``power_workload_1.2.rst``, by ``scripts/power_workload.sh`` from a VCD of
  the workload run on the RTL of 80e2890
  (``REVISION=80e2890 REPORT=runs/power_workload_1.2.rst``). It gives the
  SRAM accesses per shot, the toggles of buses and multiplier operands on
  cycles whose data are not valid, the enable duty of every clock gate and
  the loads of every RTL register.

The workload is the bench's ``workload`` run: 9,840 cycles of ``clk``,
the first 1,000 of them spent on reset, configuration and the coefficient
clear, then 8 shots of 1,024 valid bins 1,100 cycles apart. The partition's
power is that of one instance (``u_part0``, whose low neighbour window
never changes), and the top counts it four times.

Where the power goes
--------------------

Two thirds of the partition's power is in its registers and a quarter in
its clock tree. Logic, SRAMs and buffers together take under 8%.

=========================================  ===============  ===========
Class                                      Partition (mW)   Top (mW)
=========================================  ===============  ===========
Registers                                  13.740           4.151
Bus stations (exchange registers)          n/a              0.439
Clock tree of ``clk``                      4.919            3.292
Clock tree of ``ring_clk``                 0.049            0.131
Spare clock chains                         0.202            0.762
Spare cells (flops clocked by the chains)  0.194            0.129
Clock gates                                0.036            0.118
SRAMs                                      0.945            n/a
Multipliers and adders                     0.181            0.038
Repeaters and other buffers                0.236            0.618
Hold and delay cells                       0.036            included above
Other logic                                0.082            0.161
Partitions (four, by their own runs)       n/a              82.479
Total                                      20.620           92.353
=========================================  ===============  ===========

A register of the kit takes about 0.022 pJ at its clock pin on every edge
(the typical Liberty's internal power), which is 2.9 uW at 133.33 MHz
whether it loads a new value or not. With its share of the leaf net it
costs some 4.7 uW. The data are sparse: 17% of the workload's samples are
not zero, so most registers hold their value on most edges.

* 548 of the partition's 2,964 registers (18.5%) and 696 of the top's 1,409
  (49.4%) stand behind a clock gate. The gates' enable duties lie between
  0.07% (active configuration) and 10.5% (the top's readback queue slots).
* The partition's readback (459 registers, 2.51 mW) is clocked on every
  edge and loads a new value on 3% of them. Its queue entries and
  write-back FIFO entries are each written once in 32 cycles at full rate.
* The SRAMs' read-data registers (78 bits kept in the banks, 16 in the
  coefficient SRAM) load on every edge. A bank's output changes only after
  one of its 128 reads per shot, and the registers changed on 364 to 992 of
  9,840 edges.
* The SRAMs are accessed exactly as the function needs: per shot, 256
  accumulator writes and 256 readback reads over the two banks, 256
  coefficient reads and 256 coefficient writes. The coefficient SRAM is
  also written on each edge while the core reset is held (6 writes in this
  workload). The three macros take 0.945 mW.
* Buses and multiplier operands do not toggle on cycles whose data are not
  valid. The top's input registers mask the samples, so every port bus
  shows 0.0% of its toggles there, apart from ``rb_data`` (0.1 to 0.2%, its
  clear after the last beat) and the cancel coefficients (up to 2.6%, the
  clear of ``coef_use`` after a shot).
* Spare flops are clocked on every edge through their chains of
  ``sg13g2_buf_8``: 0.40 mW in the partition and 0.89 mW at the top, 2.49 mW
  of the whole.
* The windows, cancel and statistics pipelines (some 1,640 registers,
  9.8 mW of register power) are clocked on every edge, also in the 1,648
  cycles (17%) without valid data. In continuous operation at the least
  shot spacing only 76 of 1,100 cycles (7%) are such.
* In ``u_part0`` the low neighbour window, its replica and statistics never
  change, and nor do those of the high neighbour in ``u_part3``, since
  channels 0 and 7 have no neighbour there. The partition is one design and
  does not know its place.

Candidates
----------

Expected savings are per partition unless stated, from the register and
tree power of the rows above, before any change.

====  =============================================================  ======================  ======================================
No.   Candidate                                                      Expected saving         Taken
====  =============================================================  ======================  ======================================
1     Clock gates on the readback's queue, write-back FIFO,          2.0 mW (8.0 mW at the   yes
      launch words, beat registers and last address                  top)
2     Read-data registers of the SRAMs clocked only after a read     0.5 mW (2.0 mW)         yes
3     Spare clock chains shut by a gate in functional mode           0.40 mW, and 0.89 mW    yes
                                                                     of the top's own
4     Datapath (windows, replicas, cancel, statistics) gated         about 1.5 mW on this    no: saves on idle cycles, of which
      when no valid sample has entered for 26 cycles                 workload, 0.5 mW in     the workload has over twice the
                                                                     continuous operation    product's share; 1,640 more gated
                                                                                             registers move the mean clock
                                                                                             arrival that the port budgets
                                                                                             count from
5     Neighbour windows of the chain ends held                       1.1 mW in ``u_part0``   no: the partition would need its
                                                                     and ``u_part3`` only    place or a new configuration bit
6     Update engine and ``u_shot_ctrl`` counters gated by their      0.5 mW of the top's     no: not needed for the targets
      valid                                                          own
7     Coefficient SRAM held off during reset                         under 0.01 mW           no: 6 accesses in the workload
8     Leaf buffer sizes, tree depth, skew bound of 0.08 ns           not separated           no: the tree's power falls with the
                                                                                             clocked sinks (candidates 1 to 3)
====  =============================================================  ======================  ======================================

Hold cells (0.036 mW), repeaters (0.24 mW in the partition, 0.62 mW at
the top) and multipliers (0.18 mW) take too little to be worth a change.
The measured savings of the changes taken are in Power recovery of
release 1.3.
