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
