Surviving mutants
=================

The sign-off command's mutant check draws 30 mutants of each level, 20 of
them in control logic. On the RTL of commit ``3db7102`` and the bench of
commit ``0787c26`` it left eleven survivors, and each was traced by hand
against the specification. Two got a better test (commit ``2e848d1``):

====================  ===========================  ===========================
Level                 Before (all, control)        After
====================  ===========================  ===========================
``xtc_partition``     28 of 30, 17 of 20           29 of 30, 18 of 20
``sorrento_xtc``      29 of 30, 15 of 20           29 of 30, 15 of 20
bar                   26 of 30, 14 of 20
====================  ===========================  ===========================

Partition mutants 7 ('cut && frame_commit' stuck at 0) and 93
(``u_ring_node.accept`` stuck at 0 at the header) both leave a node's
request up after a commit frame that every node accepted and that was then
cut short. The bench cut only frames that the top refused, and the abort
that follows a refusal released the stuck node. ``ring_regs`` now cuts an
accepted commit after its header and after its address byte, then writes
and reads every node and applies a whole commit, which catches both.

The other nine have no effect that the specification lets the ports show:

=============  ====  =====================================  ======================================
Level          #     Mutation                               Why no test can see it
=============  ====  =====================================  ======================================
partition      10    ``wb_addr_fifo[7]`` bit 7 stuck at 1   readbacks come four a zone, pairs 0 to
                                                            3 in order, so entry 7 only ever holds
                                                            pair 3, whose address bit 7 is 1
partition,     105,  next-coefficient gate of pair 3        the memory's output changes only on a
top            102   stuck open                             read, and no read falls between the
                                                            pair 3 fetch and its use
partition      108   readback spacing counts down from 0    delays a shot's first readback by up
                                                            to 3 cycles; the writes still land
                                                            between fetches
top            12    ``g_pair[13].adapt`` never reset       its gate is open during the staging
                                                            reset and its data comes from the
                                                            entry stage, which is held in reset,
                                                            so it loads 0 anyway
top            93    ``start_event`` never reset            its input is armed and valid, and
                                                            armed is held in reset, so it loads 0
                                                            at the first edge of any reset
top            97    energy sum of ``u_part3`` pair 3       global pair 15 has no high neighbour,
                     frozen                                 so its energy is always 0
top            100   status copy ignores its acknowledge    the ring copy only refreshes faster;
                                                            the specification bounds only its age
top            101   ``wb_in`` bit 3 inverted               matters only with eight readbacks
                                                            waiting; at most three were seen
=============  ====  =====================================  ======================================

The top's control figure (15 of 20 against 14) rests on mutants that the
command's proof could not settle, and a draw with two more such mutants
would fail the bar.

Release 1.3
-----------

Release 1.3 puts clock gates on the partition's readback registers and on
the SRAM wrappers' read-data registers, so the draw of those modules moved.
On the RTL of release 1.3 and the unchanged bench the check gives 29 of 30
and 17 of 20 in the partition and 28 of 30 and 14 of 20 at the top, against
bars of 26 and 14. The top's control figure now stands at the bar. Four
survivors lie in the new enable logic, and the bench is locked, so each was
traced against the specification:

=============  ====  =====================================  ======================================
Level          #     Mutation                               Why no test can see it
=============  ====  =====================================  ======================================
partition      0     bank read strobe also set by writes    the read data register then also
                     (``~write`` stuck at 1)                loads after a write, but the SRAM's
                                                            output changes only on a read, so it
                                                            loads the value it holds
partition      99    gate of write-back data entry 6        the entry then loads ``cw_data`` on
                     stuck open (its ``~rst_n`` term)       every edge, but it is popped within
                                                            the four cycles of a fetch burst, and
                                                            the port's ``cw_data`` holds until
                                                            the next write, which came at least
                                                            four cycles later in the workload
top            22    gate of ``u_part0``'s write-back       entries hold pairs in order, so entry
                     data entry 4 never opens               4 holds pair 0, which in ``u_part0``
                                                            is channel 0's low pair; its energy is
                                                            always 0, so its coefficient stays 0,
                                                            the entry's reset value
top            92    read gate of ``u_part0``'s bank 0      the register is clocked on every edge
                     open after reset (``~rst_n``           again, as in release 1.2, and loads
                     inverted)                              the SRAM's held output
=============  ====  =====================================  ======================================

The command's proof cut the SRAM instances out, so it could not settle 0
and 92. Survivor 99 is a weakness of the bench, not only of the proof: a
backlog in the top's readback queues could bring two writes to one
partition closer than four cycles, and no run of the bench does so (the
workload's closest were four cycles apart, from its VCD). The other survivors are those of the table above, renumbered by
the new draw (partition 105 and 108, top 13, 96, 100, 102, 103 and 104).
The partition's former survivor 10 (``wb_addr_fifo[7]``) is gone with the
FIFO's new entries.

Release 1.4
-----------

Release 1.4 changes one always block of ``xtc_shot_ctrl`` by a patch, and
its own sign-off configuration draws the top's mutants from the patched
RTL with the patched bench. The check gives 28 of 30 and 14 of 20 at the
top, as in release 1.3, against bars of 26 and 14. The draw moved a little
with the patched text: the control survivors are 92, 96, 101, 103, 104 and
105 and the others 13 and 22. Two are new to the top's draw, and both are
of kinds traced above: 101 holds the energy sum of ``u_part3``'s pair 3
(global pair 15, whose energy is always 0, as 97 above), and 105 holds
open the next-coefficient gate of pair 3 in ``u_part0`` (as 105 and 102
above). No mutant of the draw fell on the changed lines.

The changed lines are tested by ``make eco-mutants``
(``scripts/eco_mutants.sh``), which runs all twelve runs of the patched
bench on six hand-made mutants of them and on release 1.3's file, and
fails unless every one fails a run and the patched RTL passes all. Each
was caught, five of them by the ``framing`` run and two by ten runs
(Metal-only change of release 1.4). The script was seen to fail on a
mutant that changed a comment only.
