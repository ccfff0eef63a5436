Sorrento-XTC design review
==========================

The plan was reviewed from the requirements and the plan alone, for faults in
normal operation, at limits, errors and mode changes, and against the area,
routing, timing and power budgets. Each finding is listed with the case that
fails, its severity, the fix that the plan and specification now carry, and
the test or run that covers it. Findings 11 to 13 were raised while the
specification was written, and 14 to 18 by a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 28 22 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The three SRAMs in one row need 2 x 596.48 + 236.8 = 1,430 um, longer
       than either edge of a 1,010 by 905 um partition. Turned R90, each
       macro's pins face the next macro.
     - high
     - Bank 0 and the coefficient SRAM (833 um) along the north edge with
       pins south; bank 1 at the east end of the south edge, mirrored, pins
       north.
     - floorplan check in CI (macro orientation and pin side); partition
       placement with no macro overlap
     - done: the floorplan check passes on the placed partition
   * - 2
     - With W = 3,150 um the notch began at x = 2,100, the west side of c23,
       so c23 touched the top region at one point and the input bus, readback
       and ring to ``u_part3`` had no path.
     - high
     - W set so that the notch starts at or east of c23's east side; the
       difference is an east strip.
     - floorplan check (outline against channel positions); top global route
       with no overflow
     - partly: the floorplan check passes, but the top's global route still
       ends with 361 tracks of overflow (at the c01 mouth, not on this
       path); the detailed route is clean
   * - 3
     - ``u_part1`` needs its two exchange groups on adjacent edges and
       ``u_part2`` on opposite edges; R0, MX, MY and R180 keep both relations,
       so no single pin set serves both.
     - high
     - All copies in R0 with fixed pin edges (west ``smp_``, ``nbr_*_lo``,
       ``ring_in_``; east ``nbr_*_hi``, ``rb_``, ``cw_``, ``ring_out_``;
       south ``cln_``), routes derived from them.
     - floorplan check (orientation and pin edges); bus plan against the
       routed top
     - done: floorplan check passes; the bus plan check passes on the routed
       top (33 buses)
   * - 4
     - Only Metal2 and Metal4 run along a vertical 40 um channel: about 100
       usable tracks, not 150; c23 was loaded with 154 signals.
     - medium
     - Capacities of about 100 (vertical) and 125 (horizontal); ``rb_`` has
       16 data bits and ``cw_`` 12.
     - bus plan track counts; top global route with no overflow
     - partly: bus plan track counts within capacity (c23 106 of 113, c01
       118 of 128), but the top's global route is not free of overflow (361
       tracks at the c01 mouth); the detailed route is clean
   * - 5
     - TopMetal1 is upright, so partition straps continue only across
       horizontal gaps; cells in the west strip, c12 and c23 had no grid.
     - medium
     - TopMetal1 pair along the west strip, c12, c23 and the east strip,
       joined by Metal5.
     - grid and unconnected-supply checks at the top, in CI and sign-off
     - done: the sign-off's grid check passes at both levels on the routed
       layouts, and the static IR drop is 0.19% and 0.09% of the supply
   * - 6
     - With toggles, a ring reset after one commit made the core see a new
       commit and copy reset defaults, while after two commits it did
       nothing.
     - high
     - Four-phase level handshake; each reset synchronised into the other
       domain clears its side and drops a pending commit; ring reset keeps
       the active configuration; core reset sets defaults until the next
       commit; commit refused while the core is in reset.
     - bench runs reset_core, reset_ring and reset_min
     - done: reset_core, reset_ring and reset_min pass
   * - 7
     - Nodes saw the commit over 4 ring cycles plus their synchronisers; a
       shot boundary inside that window applied new lags to two partitions a
       shot before the other two.
     - medium
     - One commit point in the top's core domain, marked with ``smp_apply``
       beside ``smp_first``.
     - bench runs commit_sweep and reset_ring against the model
     - done: commit_sweep and reset_ring pass
   * - 8
     - c(k+2) = c(k+1) + mu (c* - c(k)) is stable only for mu < 1; step 0
       with E = 256 gives mu = 1 and a coefficient that oscillates.
     - medium
     - Step code clamped to at least 1; rounding of E to a power of two
       stated as an integer rule.
     - model test of convergence at step 1; bench run step_zero
     - done: model test and step_zero pass
   * - 9
     - With cancellation off the residual holds the whole leakage and the
       coefficient grows by mu c* every shot, to full scale in about 160
       shots.
     - medium
     - No update for a pair whose cancellation was off in the shot; the flag
       travels in the readback.
     - bench run cancel_off_adapt; model test
     - done: cancel_off_adapt and model test pass
   * - 10
     - SRAM clock-to-output at the slow corner is about 5.5 ns of the 7.5 ns
       period, before OCV and uncertainty.
     - medium
     - Every SRAM output is registered inside its wrapper before any logic.
     - placed timing at the slow corner, SRAM read paths in runs/
     - done: routed sign-off timing met at every corner (partition setup
       +0.435 ns at the slow corner)
   * - 11
     - Four readbacks of four beats each fill the 16-bit readback bus
       completely in every 16-cycle zone, so a fifth beat per update would
       let the queue grow without bound.
     - medium
     - Readback fixed at four beats; the partition never has more than four
       readbacks per 16 cycles; queues sized by the schedule.
     - bench run workload (sustained at the minimum spacing)
     - done: workload passes
   * - 12
     - A coefficient write carries no address, so a lost or extra write
       would shift every later write to the wrong word.
     - medium
     - Exactly one write per readback, in order; the partition keeps the
       readback addresses in a FIFO; both ends are cleared by the same core
       reset and leave it on the same edge.
     - bench runs workload and reset_core
     - done: workload and reset_core pass
   * - 13
     - Where a neighbour carries only noise in a zone, y8 = y >>> 5 is -1 for
       every small negative replica while E stays tiny, so the channel's own
       returns give large and wrong updates.
     - medium
     - r8 and y8 round to nearest; no update where E is below 16 times the
       energy floor (default 4). See finding 17.
     - model test of a one-step replica; bench run cancel_off_adapt
       (part energy_floor)
     - done: with finding 17
   * - 14
     - The two pairs of a channel adapt from one residual. With identical
       neighbour returns and step code 1 each pair moves by up to 0.75 of the
       summed error, so the sum follows s(k+2) = s(k+1) - 1.49 s(k) and grows
       by 22% a shot.
     - high
     - Step code clamped to at least 2, so the joint step is at most 0.75
       for any correlation.
     - model test of identical neighbours at step 1 and 2; bench run
       step_zero (part step_joint)
     - done: model test fails at step 1 and passes at 2; step_zero (part
       step_joint) passes
   * - 15
     - The copy under ``smp_apply`` tested the asynchronously asserted ring
       reset in each node while the staging registers cleared at the same
       instant. On the routed design the ring reset reaches ``u_part0``'s
       copy enable 0.82 ns before ``u_part3``'s, so a ring reset inside that
       window of the copy edge splits the commit or copies defaults.
     - high
     - The top decides once at bin 0; every node copies at t0+2 without a
       condition of its own; staging registers take their reset three ring
       edges late; ring reset minimum 160 ns.
     - flat timing of the ring reset's arrival (before); model test and
       bench run reset_ring (part commit_ring_reset)
     - done: reset_ring (part commit_ring_reset) and the model test
       pass; the ring reset now falls in every clk cycle from 16 before
       the apply shot's bin 0 to 24 after it
   * - 16
     - A core reset while a commit frame travels: nodes ahead of the reset
       refuse, later nodes accept and lock, and the top either applies the
       commit in some nodes only or leaves the later nodes locked for good.
     - high
     - A partition passes a refused frame on without locking; the top
       refuses a frame that saw a refusal, a core reset or a handshake in
       its transit, and aborts it, which releases every node that accepted
       it.
     - model test and bench runs reset_core (part commit_core_reset) and
       reset_min (part transfer_resets)
     - done: both runs and the model test pass with every read checked.
       Where the top refuses on the edge at which its ring side sees the
       core reset release, the specification allows an abort or none, and
       the RTL marks none (2 positions in reset_core, 6 in reset_min)
   * - 17
     - A replica of one step in one bin (E = 1) against a strong own target
       gives P = 63 and moves the coefficient to full scale in one update.
     - high
     - As finding 13.
     - model test of a one-step replica; bench run cancel_off_adapt
       (part energy_floor)
     - done: cancel_off_adapt (part energy_floor) and the model test
       pass
   * - 18
     - A shot cut short, followed by an early strobe, could refetch zone 0
       while its update is in flight and mix samples of two shots.
     - medium
     - None needed: a strobe less than 1,100 edges after the last accepted
       bin 0 or inside a shot is ignored and counted, zones that the next
       shot does not fetch get no update, and samples outside a shot are
       part of every window by definition.
     - model test and bench run framing (part short_shot)
     - done: framing (part short_shot) passes, and the three counter reads
       that it left unchecked are now checked; the design was already right

Fast grade
----------

The fast grade's plan was reviewed against its budgets, from the
requirements, the plan, the fast grade's limits and the measured figures of
release 1.4. Findings 19 and 20 are that review's two findings, and the plan
carries their fixes (Sorrento-XTC implementation plan, Grades and Bus
routes).

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 28 22 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 19
     - ``corr_valid`` reaches the shot control and the 96-bit valid mask
       raw, across 1 to 2 mm of the top. After its 4.1 ns input budget it
       kept about 0.21 ns at 6.666 ns at the worst of four seeds, and its
       spread over seeds (0.47 ns) was wider than that.
     - high
     - ``corr_valid`` and both strobes are registered in the west strip
       beside ``corr_data``; the shot control and the commit control run
       from the registered copies one edge behind the pins, and
       ``smp_first`` and ``smp_apply`` leave on ``smp_data``'s edge.
     - trace of release 1.4 at 6.666 ns (runs/, Release 1.4 at the fast
       grade); the top's setup over four placement seeds (runs/, Top
       routability); bench runs framing (parts framing, short_shot,
       long_shots) and commit_sweep
     - done: the bench passes all 16 items with the framing inputs
       registered; the pin registers keep 0.967 ns (``corr_valid``) and
       1.836 ns (strobes) in the flow at 6.666 ns, slow corner
   * - 20
     - The replica datapath misses 6.666 ns: the period and uncertainty
       cost 0.809 ns, so the lag select and replica sum would stand at
       about -0.30 ns in the partition and -0.17 ns flat, and the power
       headroom at 133.33 MHz (about 4%) rules out sizing.
     - high
     - The lag select and the replica sum are two register stages, the
       statistics delayed with the replica; latency 18 cycles at both
       grades, exchange still two cycles.
     - trace of release 1.4 at 6.666 ns; placed trial of 17 cycles (runs/,
       Placed trial of 17 cycles); flat timing at both grades; bench figure
       ``latency_cycles``
     - done: the bench gives ``latency_cycles`` 18 and
       ``bins_per_cycle`` 1; the trial's partition kept 0.358 ns on its
       replica, but flat timing and power were not run on it, so 17 cycles
       was not kept

Review of the two-stage replica and the registered framing inputs
-----------------------------------------------------------------

The change for findings 19 and 20 was reviewed once more, from the
requirements, the plan and the change to the RTL alone. Its rows follow.
Where the reviewer estimated a risk from the floorplan, the covering run
gives the measured figure.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 28 22 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 21
     - ``smp_first`` and ``smp_apply`` leave the top through a gate after
       the shot and commit controls' registers, so they could run some 5 to
       7 mm from the west strip through the top region to ``u_part3``
       within one cycle.
     - high
     - None in the RTL: the framing registers are placed beside the west
       strip, and the paths are timed as every other bus, against 5% of
       the period.
     - flat timing and the bus plan at both grades; flow timing of the
       paths into the partitions' input registers
     - done in the flow at 6.666 ns, slow corner: ``smp_first`` keeps
       2.835 ns and ``smp_apply`` 2.090 ns at the worst partition
   * - 22
     - The strobes are registered in the west strip, about 2.2 to 2.5 mm
       from their pins on the notch, so the raw strobe still crosses the
       top.
     - medium
     - None: a single register on each input aligns it with
       ``corr_valid``, and the route fits the 3.4 ns budget.
     - flow timing of the strobe pins at 6.666 ns
     - done: both strobes keep 1.836 ns to their registers
   * - 23
     - At 18 cycles one of the two reserve cycles is left, so a station on
       both the input and the output bus would exceed 19.
     - medium
     - None needed: every bus closes in one cycle without a station.
     - bus plan at both grades
     - done: all 33 buses in one cycle, the least with 1.705 ns against
       0.333 ns at 6.666 ns (strobes)
   * - 24
     - Alignment of the replica, the statistics, the coefficient fetch and
       use, and the bank write after the extra stage.
     - note
     - None: every consumer moves by exactly one edge, and the tap index
       grows with age.
     - bench runs lag_edges, workload, step_zero and cancel_off_adapt,
       which compare cleaned samples and readback words (P, E and c) with
       the model
     - done: all pass
   * - 25
     - The split is unbalanced: the first stage keeps the select and a
       three-term sum, the second one add.
     - low
     - None: the partition closes at 6.666 ns.
     - the partition's setup at 6.666 ns
     - done: 0.377 ns in the flow at the slow corner
   * - 26
     - The commit's copy and acknowledge edges at the ports after the
       ready logic moved one edge back.
     - note
     - None: copy and acknowledge fall on the same port edges as in
       release 1.4.
     - bench runs commit_sweep, ring_regs (parts cut_commit,
       cut_refused) and reset_min
     - done: all pass
   * - 27
     - A ring reset that drops the request as the ready flags rise leaves
       one edge more between the raw request and the ready logic.
     - low
     - None: the ready logic, the shot start and the copy all moved by the
       same edge, so the window before a copy holds as many edges as in
       release 1.4, and the staging registers hold for three ring edges
       after a ring reset.
     - bench runs reset_ring and ring_regs
     - done: both pass
   * - 28
     - The added flip-flops (about 117 a partition) raise the power on the
       workload.
     - medium
     - Measured against the power targets of both grades.
     - sign-off power at both grades
     - done: partition 18.493 and 20.791 mW, top with its partitions
       82.78 and 93.03 mW, within 18.56, 20.88, 83.1 and 93.5 mW; the
       headroom is under 0.5%
   * - 29
     - A cut shot followed by an early shot could overwrite the next
       coefficients before a partial zone loads them, or write zone 63 to
       the other bank.
     - medium
     - None needed: shots start at least 1,100 edges apart and hold at
       most 1,024 bins, so the next bin 0 comes at least 76 edges after the
       last bin, and both hazards lie within 20 edges.
     - bench run framing (parts short_shot, long_shots)
     - done: passes
   * - 30
     - No raw port is read deep in the top, and the new registers reset and
       scan correctly.
     - note
     - None.
     - four-state check after reset and scan shift simulation
     - done: no unknown output in four runs, all ten chains shift
       intact
   * - 31
     - Latency and exchange figures.
     - note
     - None.
     - bench figures ``latency_cycles`` and ``bins_per_cycle``
     - done: 18 and 1
   * - 32
     - The documents and a comment still gave 17 cycles and the old fetch
       offset.
     - low
     - The specification, the interface, the plan and the comment in
       ``xtc_coef_ctrl`` updated.
     - this review
     - done

Clipped bins (release 2.1)
--------------------------

The plan of the partition's functional change was reviewed from the
requirements, the plan, the specification, the released RTL and release
2.0's record. The rule itself held in every case worked: the flag's bin
alignment with ``r8`` and ``y8``, the mapping of a channel to its two
pairs, the zone edges, the framing errors and the energy rules. The four
findings below lie in the change's mechanics and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 28 22 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 33
     - The partition's common sign-off file already held a frozen table
       against release 1.0. A configuration of the change that included it
       and added its own against release 2.0 would hold the table twice,
       and none of the four configurations of the change could be read.
     - medium
     - The frozen table against release 1.0 left the common files for each
       base configuration. Each configuration of the change has one frozen
       table, against release 2.0's database rebuilt from main, keeping
       ports, pins, pin order, outline, placement and clock tree (the top
       also its netlist and base layers).
     - the four configurations read, and their frozen check passes in the
       release run
     - done: one frozen table in each of the four configurations; their
       frozen checks pass on run E2 (52 cells added, none moved or removed
       in the partition, no change at the top)
   * - 34
     - The headroom was quoted at the grade that does not bind. The
       partition has 0.067 mW left at 133.33 MHz (0.089 mW at 150 MHz), and
       two spare groups opened for two flag flops cost about 0.066 mW.
     - medium
     - Both flags are spare flops of one group (``banks``), the gating acts
       on the load of ``y8_delay3``, and the change's power is estimated
       from its cells and release 2.0's workload before it is signed off.
     - power at both grades on the changed layout, against both targets
     - done: estimated 0.054 mW at 133.33 MHz and 0.061 mW at 150 MHz;
       measured 18.546 and 20.850 mW against 18.56 and 20.88 mW (run E2)
   * - 35
     - A used spare flop meets the scan rules' spare-only pre-check, which
       wants it tied and off the chains, and its clock arrives behind its
       group's gate, about 0.15 ns late, against a least partition hold of
       0.081 ns.
     - medium
     - The used spares are named as exceptions to the pre-check and taken
       into the chain checks. Each takes its reset from the statistics'
       core reset, and its scan hop and data path are timed for hold at the
       fast corner in both modes.
     - scan shift simulation through every chain; hold of the changed
       paths at the fast corner in both modes
     - done: the scan rules pass with the two used spares named and fail
       with either left out; all ten chains shift intact; least hold of the
       changed paths 0.136 ns (scan hop into a flag, fast corner, run E2)
   * - 36
     - Port skew has 7 ps left at 6.666 ns (0.126 against 0.133 ns). A flop
       added on a leaf net of the ``cln_`` port registers moves their
       arrival by a few ps, and the frozen tree cannot rebalance it.
     - medium
     - No new flop hangs on any leaf net. The flags are spare flops that
       were sinks of the tree already, and the change's stage checks the
       port registers' clock arrivals before the detailed route and stops
       if their spread grows by more than 7 ps.
     - port skew check at both grades on the changed layout
     - done: no port register's arrival moved before the detailed route;
       port skew 0.126 ns at both grades on run E2, as in release 2.0

Clipped neighbour samples (release 3.0)
---------------------------------------

The plan of release 3.0 was reviewed from the requirements, the plan, the
specification and the released RTL and records. The rule held in every
ordinary case worked: the flag's alignment with ``r8`` and ``y8_delay3``
with one spare edge, the mapping of a channel to its pairs, the exchange,
the edge channels, disabled slots, a commit between shots, cut, long and
zero-coefficient shots, resets, the cancel enables, and the depth of the
replica's first stage at 6.666 ns. The three findings below lie in the
rule's text, the abstract and the cell count.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 28 22 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 37
     - A valid sample outside the shot was said to be zero. With
       ``corr_valid`` high on the strobe's own edge, channel 3's sample
       2,047 on that edge is valid and enters the windows, and bin 0 of
       channel 2 reads it at lag -1. A rule written from the plan's
       sentence would not flag bin 0, and cases that keep ``corr_valid`` low
       before bin 0 would not show it.
     - medium
     - The rule flags any sample that an enabled slot reads, whatever shot
       it belongs to, exactly as the replica reads it.
     - a case with a valid full-scale sample on the strobe's own edge read
       by bin 0; a hand-made mutant that masks the detect outside the shot
     - done: part ``clipped_neighbours`` holds the case at both grades;
       mutant ``nbr_outside_shot`` fails ``framing`` and ``lag_edges`` at
       the standard grade and ``lag_edges_1`` at the fast grade
   * - 38
     - The partition's abstract was taken to be byte for byte the same
       after a rebuild. It is written with the occupied layers blocked,
       and release 2.0's rebuild had already changed its bytes against
       release 1.3's with the same ports and scripts, so a check copied from
       release 2.1 (LEF equal to release 2.0's) can fail, and the claim that
       the top changes only through the timing views had no support.
     - medium
     - The rebuilt LEF is compared with a digest of release 2.0's. Where
       the bytes differ, its size, pins, pin order, pin shapes and
       obstruction layers are compared and the cause is recorded. The top
       reads the rebuilt abstract in every case.
     - ``make lef-compare`` in the hand-off of the release run; the top's
       frozen check against release 1.0
     - done: the bytes differ; size, pins, pin order, pin shapes and
       obstruction layers are equal, and the antenna figures of 86 of 169
       pins differ, because the writer records the metal and gate area that
       each pin's net reaches inside the block, which the new routing
       changed (run R13); the top reads the rebuilt LEF, and its frozen
       check against release 1.0 passes
   * - 39
     - The slot count was understated. ``NUM_LAGS`` is 6, so a partition has
       24 slots, not 16, and the detects cost about 240 cells, not 150. No
       budget breaks (about 17,300 cells against a ceiling of 36,000).
     - low
     - Figures corrected, and the power estimate before layout counts the
       24 detects.
     - the cells of the new synthesis; the power estimate against the
       layout's figure
     - done: 17,321 cells at synthesis, 223 more than release 2.1's
       patched sources, 220 of them detects and ORs; the estimate prices
       those and the 10 flag registers at 0.045 mW, and the partition
       measured 18.634 mW against the estimate's 18.552 mW (run R13)

Robust closure (release 3.1)
----------------------------

The plan of release 3.1 was reviewed against its budgets from the
requirements, the plan and the release 3.0 record, flow and RTL. These
held: the bar of 1.825 ns at 7.5 ns is met by an arc of 4.26 ns or less
(7.5 - 1.41 - 4.26), the reset bound holds at both grades and keeps
1.76 ns at 6.666 ns, the top's clock paths at 7.5 ns keep 1.893 ns, and the
bars recompute to 0.530 / 0.286 ns (partition), 1.118 / 0.309 ns (flat) and
1.034 ns (top at 6.666 ns).

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 28 22 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 40
     - The clock stage could not hold port skew to 0.133 ns. It left a copy
       alone while its estimate lay within 0.15 ns less 0.01 ns, the 7.5 ns
       grade's figure, though the layout closes at 6.666 ns. Seeds 1 and 2
       ended at 0.139 ns by that estimate with no buffer, and the estimate
       read 0.075 ns where flat timing gave 0.121 ns.
     - high
     - The stage's limit is the closing grade's port skew, each seed is
       judged on flat port skew, and the buffers at a pin follow from the
       delays measured in the stage.
     - flat port skew at each of seeds 1 to 4 at 6.666 ns; the released
       run's skew at both grades
     - done: the stage's limit is 0.133 ns at the fast grade; flat port skew
       at seeds 1 to 4 was 0.101, 0.100, 0.148 and 0.112 ns, with the
       stage's estimate within 0.011 ns of it at each; seed 3 is over,
       because its copies' registers spread wider than one delay at each pin
       can balance, and stays an open item; the released seed 2 has 0.100 ns
   * - 41
     - The ``corr_valid`` loss was put on placement. Seed 2 kept 1.180 ns
       at the global route and ended at 0.844 ns, and run R11 traced the same
       paths to hold repair turning the port buffer into a delay cell. The
       mask gates hang on ``smp_valid``'s output, so a placement box would
       not act on the loss.
     - high
     - The paths are reported stage by stage at each seed, and the fix acts
       on the stage that loses the slack.
     - the stage-by-stage table of seeds 1 and 2 (Robust closure of release
       3.1, in runs/); final setup and hold at each seed
     - done: the loss came in the clock stage at seed 1 and in the shift round
       at seed 2, where hold repair took the port buffer to buf_1; every
       input now gets a buf_4 that no repair resizes, and hold cells not
       worth keeping go; ``corr_valid`` no longer sets the top's setup at
       seeds 1, 2 and 4 (1.308, 1.300 and 1.231 ns at 6.666 ns); at seed 3 a
       hold cell before all five registers keeps it at 1.008 ns, an open
       item
   * - 42
     - A ring-node region by the ring pins would land on the partition's
       only overflow. ``ring_rst_n`` is at y 309.5 um and the ring pins at y
       288.5 to 333.1 um, 56 to 87 um below the overflowing gcell, and about
       190 ring registers, 25 clock gates and 148 staging outputs to
       ``u_active`` would load the same gcells.
     - medium
     - A region only if the path report calls for one, clear of y 340 to
       450 um by the west edge and of the staging route, with its gcells'
       headroom checked at the global route.
     - the partition's global route with no overflow; the routing headroom
       near the ring pins
     - done: no region was needed; the path report traced the arc to the
       staging reset's tree, which repair had strung into single buffers,
       and the kept tree takes the arc from 4.33 to 2.27 ns; the partition's
       global route ends with no overflow
   * - 43
     - Power had no room for the swing that the plan quoted. The partition
       had 0.116 mW in hand at 133.33 MHz and 0.141 mW at 150 MHz, and
       release 3.0's new placement and tree had moved it by up to 0.12 mW.
       A comparison by component at sign-off finds a miss but does not
       prevent it.
     - medium
     - Power is estimated after the partition's clock stage, a layout above
       18.70 mW is not routed until the rise is traced, and the fixes touch
       as little of the placement as they can.
     - ``make stage-power`` after the clock stage; power at both grades in
       the release run
     - done: ``make stage-power`` estimated 18.566 and 20.872 mW after the
       clock stage, under 18.70 and 21.04 mW; a global spread that cleared
       the overflow was refused at +0.22 mW of clock power; the release run
       measured 18.603 and 20.914 mW (run R14)
   * - 44
     - Seed 4 had no cause and no fix. It overflowed by 4 tracks outside
       the west strip and ended at 0.860 ns against 1.034 ns, and neither
       fix at the top acted on it.
     - medium
     - Seed 4's overflow and worst path are traced before the fixes are
       settled, and a seed that still misses after a fix at its cause is
       recorded with its figure and cause.
     - the table of seeds 1 to 4 at both grades
     - done: R13's seed 4 overflowed by one track on four edges of the south
       strip's top row under ``u_part3`` and lost its setup on the same
       ``corr_valid`` buffer; on R14's partition it meets every bar at both
       grades (0 overflow, 1.231 / 2.040 ns)
