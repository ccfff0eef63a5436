Closure at the fast grade
=========================

Release 2.0 is laid out once, at the fast grade's core clock (6.666 ns,
0.2 ns of setup uncertainty), with the same outline, partition rectangle,
ports, pins and pin order as release 1.0. Each step below answers a class
of the trace of release 1.4 (Release 1.4 at the fast grade) or a fault
that the new layout showed. Figures are the flow's own: ``6_final_func``
at the slow corner for setup and the fast corner for hold, on the router's
extraction, and the global route's overflow after its first route and
after repair. Every run used 8 threads on cores 0 to 7.

Partition
---------

The replica datapath (lag select and replica sum into ``replica``) was
the trace's only internal miss, at -0.170 ns. The RTL now registers the
lag select with two half sums, and the final sum one edge later (commit
``d716dd0``). The statistics, the coefficient fetch and use, the bank
write and the shot tags move one edge with it, so the latency is 18
cycles. The placed trial of the one-stage replica at 6.666 ns (Trial of 17
cycles at the fast grade) kept 0.358 ns on the replica in the partition
alone, but flat timing and power were not run on it, so the trial does not
meet the condition for keeping 17 cycles.

The partition's inputs missed by 0.297 ns against budgets of 5.5 ns, which
leave it 0.966 ns at 6.666 ns. The budgets are now 4.6 ns (Sorrento-XTC
partition port budgets), which leave it 1.866 ns at the fast grade and
2.675 ns at the standard grade.

==========================  =============  ==============
Partition, func             Release 1.4    Release 2.0
                            at 6.666 ns    (run R10)
==========================  =============  ==============
Setup, slow                 -0.297         +0.375
Replica path, slow          -0.170         met, not worst
Hold, fast                  +0.077         +0.081
Global route overflow       0, 0           0, 0
Router violations           0              0
==========================  =============  ==============

The partition's power on the bench's workload at the typical corner is
18.493 mW at 133.33 MHz and 20.791 mW at 150 MHz (sign-off power checks of
the configurations ``xtc_partition`` and ``xtc_partition_150mhz`` on this
layout), within 18.56 mW and 20.88 mW. The extra stage adds about 117
flip-flops a partition, and that headroom is now under 0.5%.

Top
---

The top was laid out from the new netlists in the order below. Each row is
one layout of seed 3 unless a seed is named.

=====  ========================================  =========  =========  ================
Step   Change                                    Overflow   Setup      Worst path
                                                            (ns)
=====  ========================================  =========  =========  ================
1      framing inputs registered, mask after     521, 634   -3.221     core reset to
       the data registers (``f87d157``)                                ``det_data``
2      mask gates kept in the west strip         0, 0       +0.083     core reset to
       (``6fff390``)                                                   ``det_data``
3      south strip on its own reset              15, 2      +0.968     ``corr_valid``
       synchroniser, data registers without                            to ``smp_valid``
       reset (``7294e03``)
4      mesh stacks in c12 and c23 (``1d7abbd``)  5, 5       +0.812     ``corr_valid``
5      south strip band of three gcell rows,     0, 0       +1.084     ``corr_valid``
       seed 1 (``9234f16``)                                            to ``smp_valid``
6      core reset in the ring domain kept as a   183, 58    +1.011     ``corr_valid``
       net of its own (``42b637f``)                                    to ``smp_valid``
7      Metal3 and Metal5 keep 10% back, as the   0, 0       +1.115     ``corr_valid``
       north-south layers (``dbda546``)                                to ``smp_valid``
=====  ========================================  =========  =========  ================

Step 1. With ``corr_valid`` registered, the 96 gates of the valid mask
stand after the data registers. The strips took only registers and the
gate that feeds a register alone, so the mask gates were placed freely and
pulled towards the partitions, and the global route ran out beside the
west strip (tightest at x 259 to 288 um, y 1022 to 1051 um, 118%). The
detours then stretched the core reset's buffer chains, and recovery into
the south strip's registers missed by 3.2 ns.

Step 2. A gate that a strip register alone feeds now joins the strip too
(flow/top_floorplan.tcl). 97 gates joined the west strip, and the global
route ended at zero. The reset's recovery into ``det_data`` still kept only
0.083 ns: its tree ran from ``u_core_reset`` in the top region to the south
strip through some 50 buffers, zig-zagging between its group centres.

Step 3. The south strip's output registers take the raw ``rst_n`` into a
synchroniser of their own, placed in the strip, and the input data
registers, which ``smp_valid`` masks, have no reset. The core reset's tree
no longer crosses the die, and its worst recovery slack rose to 1.5 ns.
The top's worst path is now ``corr_valid`` into its own pin registers
(0.968 ns), and the framing outputs keep far more: ``smp_first`` 2.835 ns
and ``smp_apply`` 2.090 ns to the partitions' input registers, the strobes
1.836 ns to their pin registers.

Step 6. The sign-off's crossings check failed on the top after step 5:
synthesis at the fast grade had folded the raw ``rst_n`` into the ring
node's and the status crossing's logic, which read the core reset in the
ring domain as data, past the test bypass of its synchroniser, so that
holding ``test_mode`` low no longer cut the raw reset off in the netlist.
The net ``core_rst_ring_n`` is now kept, and the check passes (12 of 12).
The kit's multiplexer as the bypass of every synchroniser was tried first
and taken back: it changed the partition's layout too, and the top's raw
reset then ran 9.4 ns through a chain of buffers. The kept net moved the
top's placement enough that seed 1 overflowed by 58 tracks at the c01
mouth and the other seeds by 1 to 14.

Step 7. The top's global route held back 15% of Metal3 and Metal5 against
10% of Metal2 and Metal4. The overflow of step 6 lay on east-west edges
with free tracks in them, and the detailed router has ended every top
with no violation, so the east-west layers now keep 10% back too. Seed 1
routes with 0 and 0 and no router violation, seeds 2 to 4 end with 4, 3
and 1 tracks (Tracks across c12 and c23).

Steps 4 and 5 answer the top's routability (Tracks across c12 and c23).
The mesh stacks in c12 and c23 gave those channels their tracks back, and
the south strip's top row under ``u_part3`` then became the shortest place
at three of four seeds. The strip's lighter band now spans three gcell
rows, and seed 1 routes with none. The runs of the four seeds are in that
record.

==========================  =============  ==============
Top, func                   Release 1.4    Release 2.0
                            at 6.666 ns    (run R10)
==========================  =============  ==============
Setup, slow                 +0.658         +1.115
Hold, fast                  +0.083         +0.081
Global route overflow       0, 0           0, 0 (seed 1)
Router violations           0              0
==========================  =============  ==============

What failed or went unchecked
-----------------------------

* The top's overflow is zero at seed 1 only. Seeds 2 to 4 end one to four
  tracks over the adjusted capacity, with free tracks left, at the south
  strip's east corner and at the c01 mouth (Tracks across c12 and c23).
* Two further changes were tried and taken back: a shifted gcell grid
  (``global_route -grid_origin``) so that c23's west edge and the
  partitions' south side fall on gcell edges, which gave the same overflow
  to the track at every seed, and a region adjustment for the south strip's
  band, which cut that band's capacity instead of raising it (36 tracks of
  overflow). A wider band at the c01 end (240 um) moved the overflow from
  seed to seed without lowering it and was taken back too.
* The flow's figures are on the router's extraction. The sign-off's own
  figures of this layout are in the release record.
