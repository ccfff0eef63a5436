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
