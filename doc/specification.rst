Sorrento-XTC specification
==========================

Sorrento-XTC cancels neighbour crosstalk and ghost targets in the eight-channel
receiver of an industrial lidar scanner. It takes one 12-bit correlator sample
per channel per cycle, subtracts from each channel a scaled replica of each of
its two neighbours, and delivers eight 16-bit cleaned samples per cycle to the
detector. The leakage coefficients adapt once per shot by normalised LMS.

The block is built in IHP SG13G2 as a top level, ``sorrento_xtc``, and one
hardened partition, ``xtc_partition``, placed four times as ``u_part0`` to
``u_part3``. Partition k serves channels 2k and 2k+1. Ports and registers are
listed in the interface description (doc/interface.rst). The floorplan,
clocking and budgets are in the implementation plan (doc/plan.rst).

This document fixes every width, rounding and saturation. The reference model
in model/ is bit-exact and cycle-exact to it at the top-level ports.

Clocks and resets
-----------------

=============  ===========  ==============================================
Clock          Period       Domain
=============  ===========  ==============================================
``clk``        7.5 ns       samples, cancellation, statistics, update engine
``ring_clk``   40 ns        configuration ring, staging registers
=============  ===========  ==============================================

The two clocks are asynchronous. Every level has its own reset synchroniser
for each domain, fed by the raw ports ``rst_n`` (core) and ``ring_rst_n``
(ring). Both resets are active low, asserted asynchronously and released on the
second rising edge of their own clock after the port rises. In this document
that edge is the release edge. Registers sampled at or before the release edge
stay in reset, so the first edge that accepts an input is the one after it.
``test_mode`` bypasses every reset synchroniser.

The core reset is also synchronised into the ring domain at every level, and
the top synchronises the ring reset into its core domain for the status
crossing, each by a reset synchroniser of the same kind (asserted
asynchronously, released on the second edge of the other clock). A reset of
one domain alone drops a pending commit. The ring side sees a core reset
through its synchroniser, and the core side sees a ring reset as its request
falling (see Configuration commit).

Every flip-flop has an asynchronous reset, with two exceptions per node: the
staging registers of the configuration ring are reset by a delayed ring reset
(see below), and the three flip-flops that delay it have no reset. The SRAMs
are not reset.

The staging registers must not change while a commit may still be copying
them. Their reset therefore asserts at the third rising edge of ``ring_clk``
after ``ring_rst_n`` falls, that is, at least 80 ns later, and releases with
the ring domain's own reset. Every other ring-domain register is cleared as
soon as the port falls.

Minimum reset length. ``rst_n`` must be held low for at least two ``clk``
cycles (15 ns) and ``ring_rst_n`` for at least four ``ring_clk`` cycles
(160 ns), which covers the three edges of the delayed staging reset with
margin. ``ring_clk`` must run during a ring reset. It must also run, at its
40 ns period, while any frame is in the ring, and may stop only when the
ring holds none. Because assertion is asynchronous, every other register
of the domain, its synchronisers and its synchronisers in the other domain
are cleared as soon as the port falls.

Sample stream
-------------

Channels form a chain 0 to 7. Channel c has a low neighbour c-1 and a high
neighbour c+1. Channel 0 has no low neighbour and channel 7 no high one. Their
missing neighbour streams are zero.

``corr_data`` carries channel c in bits 12c+11 to 12c, as a two's-complement
12-bit sample x. The top's input register stores zero for every channel in a
cycle where ``corr_valid`` is low, so a sample whose valid is low enters every
window as zero.

Every sample is cleaned, in a shot or not. ``det_data`` carries channel c in
bits 16c+15 to 16c. ``det_valid`` is ``corr_valid`` delayed by the latency.
``det_first`` marks bin 0 of an accepted shot. In a cycle where ``det_valid``
is low, ``det_data`` and ``det_first`` are zero.

Latency
-------

A sample taken from ``corr_data`` at rising edge n passes 18 registers. Its
cleaned sample appears on ``det_data`` just after edge n+17, and the detector
takes it at edge n+18. The latency is 18 cycles at both grades of the core
clock. It is the same for every channel and for every value of
``NUM_LAGS``. Releases up to 1.4 had 17, with the lag select and the replica
sum in one stage.

=================================================  =========
Stage                                              Registers
=================================================  =========
Top input register                                 1
Partition input register (``smp_``)                1
Lookahead window, 8 bins and 2 exchange cycles     10
Lag select and half sums                           1
Replica sum                                        1
Multiply                                           2
Subtract, round, saturate (``cln_`` register)      1
Top output register                                1
Total                                              18
=================================================  =========

The statistics P and E take the replica and the residual of the same bin,
so they move with the replica, one edge later than in release 1.4.

The figure ``latency_cycles`` of the workload run is this number as measured
at the ports. The figure ``bins_per_cycle`` is the number of valid cleaned
bins of a shot divided by the number of cycles from its ``det_first`` to its
last bin, inclusive.

Replica
-------

A partition holds four pairs, indexed p = 2h + s, where h selects the channel
(2k+h) and s the side (0 low neighbour, 1 high neighbour). The global pair
index is q = 4k + p.

Each pair has ``NUM_LAGS`` lag slots. Slot i has a lag ``lag_i`` in -8 to +8
and an enable ``en_i``. For bin n of the channel,

    y_p(n) = sum over i < NUM_LAGS with en_i = 1 of x_nbr(n + lag_i)

where x_nbr is the neighbour's valid-qualified sample stream, whatever shot
the samples belong to. Slots may repeat a lag, which then counts twice. The
replica is held as a signed 15-bit value (at most 6 x 2,048 in magnitude).

``NUM_LAGS`` is a parameter of ``xtc_partition``, 2 to 6, set once at RTL
freeze from the cell count. It changes neither throughput nor latency. It
is 6.

Cancellation
------------

Coefficients are signed 12-bit values in units of 2^-11 (range -1 to
1 - 2^-11). For a bin n in zone z of a shot, pair p uses

    c_p = 0 if cancellation is off for p or the shot is a zero-coefficient shot
    c_p = C[p][z] otherwise

where C is the partition's coefficient memory. A sample that is not in a shot
uses c_p = 0 for both pairs.

For channel 2k+h with pairs a = 2h (low) and b = 2h + 1 (high),

    acc     = c_a * y_a(n) + c_b * y_b(n)            (signed, 28 bits)
    sub     = (acc + 64) >>> 7                       (round half up)
    cleaned = sat16(16 * x(n) - sub)

where >>> is an arithmetic shift right and sat16 clamps to -32,768 .. 32,767.

Shot framing
------------

A shot is framed by ``strobe_shot``. Every edge that samples ``strobe_shot``
high is one strobe, with ``strobe_adapt`` sampled at that edge. The top
keeps three states.

===========  =================================================================
State        Meaning
===========  =================================================================
Idle         No shot armed or running
Armed        A strobe was accepted, waiting for the first valid sample
Running      Bins 0 to 1,023 of the shot are arriving
===========  =================================================================

A strobe sampled at edge t in the idle state is accepted when no shot has
started since reset, or when t+1 is at least 1,100 edges after the edge of
the last bin 0. Bin 0 is then the first sample with ``corr_valid`` high at an
edge t+1 or later. ``strobe_adapt``, sampled with the accepted strobe, is the
shot's adaptation flag. A strobe sampled while armed re-arms the shot and
replaces the flag. It is not an error.

Bin i of the shot is the sample at edge t0+i, for i = 0 to 1,023, where t0 is
the edge of bin 0. The zone of bin i is i / 16 (64 zones of 16 bins).

Error cases, each counted in the top node's status (see the interface):

======================  ========================================================
Case                    Outcome
======================  ========================================================
Valid gap (short shot)  ``corr_valid`` low at bin i, 1 <= i <= 1,023. The shot
                        ends there as cut short. Later samples are outside any
                        shot. The shot's statistics never update a coefficient.
Long shot               ``corr_valid`` still high at edge t0+1,024. The shot is
                        complete. The extra samples are outside any shot.
                        Counted once per shot. The shot's statistics never
                        update a coefficient.
Strobe inside a shot    A strobe sampled at the edge of bin 0 or any later bin
                        of a running shot is ignored. The shot goes on.
Shots too close         A strobe in the idle state that fails the 1,100-edge
                        spacing rule is ignored.
======================  ========================================================

A zero-coefficient shot is one whose bin 0 is sampled at an edge up to 256
edges after the core release edge, that is, while the partitions still clear
their coefficient memories. It is cancelled with c = 0 throughout and never
updates a coefficient. It is counted as an ordinary shot.

Zone statistics
---------------

For every bin of a shot and every pair p, with r the channel's cleaned sample
and y the pair's replica,

    r8 = (r + 256) >>> 9             (-64 .. 64, 8 bits)
    y8 = sat8((y + 16) >>> 5)        (clamped to -128 .. 127)

and over the 16 bins of zone z

    P[p][z] = sum of r8 * y8         (signed, 20 bits)
    E[p][z] = sum of y8 * y8         (unsigned, 19 bits)

Both are taken at the same scale (1/32 of a sample), so P/E estimates the
residual leakage in coefficient units. Both scalings round to nearest, half
up, so a replica or residual within half a step of zero counts as zero.

Bin n of channel c is a clipped bin when its own sample x(n) is at either
full-scale code of the correlators, -2,048 or 2,047, or when an enabled slot
of either pair of the channel reads a neighbour sample x_nbr(n + lag_i) at
one of those codes. A clipped bin adds nothing to P or E of either pair of
the channel. A clipped own sample carries its clipping error into the
residual and a clipped neighbour sample carries it into the replica, and no
coefficient predicts it in either. Both pairs lose the bin because they
adapt from one residual.

A slot reads the neighbour sample exactly as the replica does, whatever shot
the sample belongs to. Bins 0 to 7 of a shot read samples ahead of bin 0 at
negative lags, such as a valid sample on the strobe's own edge, and bins
1,016 to 1,023 read samples after the shot at positive lags. A sample whose
valid is low enters the window as zero and never clips a bin. Neither does a disabled slot, whatever lag it holds,
nor the missing neighbour of channel 0 or 7. The cancel enables do not enter
the rule: a pair with cancellation off still selects its slots, and a bin
that it clips is lost to the other pair of the channel as well. Codes -2,047
and 2,046 count as any other.

The rule changes the statistics alone. The cleaned sample, the replica, the
fetches, the readbacks in number and order, the bank writes and the update
rule are those of any other bin. A zone whose every bin is clipped has E = 0
and keeps its coefficient, and the energy floor below applies to the reduced
E.

==============  ==============================================================
Release         Bins left out of P and E
==============  ==============================================================
Up to 2.0       none
2.1             own sample at full scale
3.0             own sample at full scale, or a neighbour sample at full scale
                read by an enabled slot of either pair of the channel
==============  ==============================================================

Shot k writes {P, E} of every pair and zone to accumulator bank k mod 2, where
k counts the shots that the partition has started since its reset. A bank
holds a complete shot only when the shot that wrote it ran through bin 1,023
and was not a zero-coefficient shot. After a core reset neither bank is
complete.

Coefficient update
------------------

In shot k+1, each time a partition fetches coefficient C[p][z] for use, it
reads {P, E} of (p, z) from bank k mod 2 and sends a readback to the update
engine at the top. The engine returns one coefficient write for every
readback, in the same order, and the partition writes it to C[p][z]. The
write always lands after the fetch of (p, z) for shot k+1 and before its
fetch for shot k+2. So the statistics of shot k act from shot k+2 on,
exactly.

The engine computes, for global pair q,

    m  = position of the highest set bit of E
    e  = m + 1 if m >= 1 and bit m-1 of E is set, else m
    s  = step_q + e
    d  = (P * 2^11 + 2^(s-1)) >>> s                  (round half up)
    c' = sat12(c + d)                                (-2,048 .. 2,047)

where c is the coefficient that the partition fetched. The write carries c'
when every condition below holds, and c unchanged otherwise.

* E is not zero and not below 16 times the energy floor ``energy_min``
  (the top node's register 0x10, default 4, so E of at least 64).
* The adaptation enable of pair q is set.
* Cancellation was on for the pair in shot k.
* ``strobe_adapt`` was high for shot k.
* Bank k mod 2 holds a complete shot.
* Shot k was not a long shot.

A long shot means that the correlators delivered more samples than a shot
holds, so the strobe and the correlators disagree about where the shot lies.
Where the strobe came late, its bins sit off their range bins and each
zone's statistics mix bins of two zones. Such a shot is therefore kept from
adapting, as a cut shot is. Valid falling exactly at edge t0+1,024 makes no
long shot. The shot after a long shot still fetches its coefficients and
sends a readback for each, and the engine returns a write carrying c
unchanged for every one of them.

Releases up to 1.3 adapt from a long shot: in those, the shot after a long
shot updates every zone that it fetches from the long shot's statistics.
This rule holds from release 1.4 on.

``step_q``, the adaptation enable and ``energy_min`` are the top's active
values when the engine handles the readback, which are those of shot k+1.

The step code is 4 bits and never below 2: a written 0 or 1 is stored as 2.
The effective step of one pair lies between 0.75 and 1.5 times 2^-step, so
it is at most 0.375. The two pairs of a channel adapt from one residual, so
where their replicas are correlated they act as one loop whose step is up to
the sum of the two, at most 0.75. The two-shot loop
c(k+2) = c(k+1) + mu (c* - c(k)) is stable for mu below 1, so the channel
converges for any correlation between its neighbours. At a step code of 1
and identical neighbour returns it would diverge (mu up to 1.5).

The energy floor keeps quantisation noise from moving a coefficient. A
replica of one step in one bin (E = 1) against a strong own target would
otherwise drive the coefficient to full scale in one update. Writing 0 to
``energy_min`` leaves only the rule that E is not zero.

A shot fetches the coefficients of zone 0 when its bin 0 enters the
partition and those of zone z+1 when its bin 16z enters, for z up to 62,
whether cancellation is on or off. A shot cut short at bin i (the first bin
with valid low) has therefore fetched, and sends readbacks for, zones 0 to
min(63, (i-1)/16 + 1). A zero-coefficient shot fetches nothing and sends no
readback. Readbacks go in fetch order, pairs 0 to 3 within a zone.

The zones that shot k+1 does not fetch get no update from shot k, and shot
k+2 overwrites their statistics. Bin 0 of accepted shots are at least 1,100
edges apart and a shot is never restarted, so every write that a shot's
readbacks cause has landed before the next shot fetches its address.

Coefficient memory after reset
------------------------------

After a core reset every partition writes zero to all 256 coefficient words,
one per cycle, in the 256 cycles after the release edge. Fetches and writes
from the engine wait until it has finished.

Configuration
-------------

Lags, lag enables and cancel enables of each partition's four pairs live in
that partition's ring node. Step codes and adaptation enables of all sixteen
pairs live in the top's ring node. Each node has ring-domain staging
registers, written by ring frames, and core-domain active registers, which
the datapath uses. Both reset to the defaults of the register map, which
leave every lag slot and every enable off, every step code at 4 and the
energy floor at 4.

Configuration commit
--------------------

A change takes effect in every node at one shot, or in none.

1. A commit frame travels the whole ring. A partition node accepts it when
   the frame's refused flag is still clear, its own request and synchronised
   acknowledge are low and its core domain is out of reset as seen from the
   ring domain. Accepting locks its staging registers and raises its request
   level. A node that cannot accept sets the refused flag and counts it. A
   partition node that receives the frame with the refused flag already set
   forwards it like any other frame (its hop count decremented), and
   neither locks nor counts.
2. The top's return stage accepts the frame when its refused flag is clear,
   no abort is pending, and its own request and synchronised acknowledge
   were low and its core domain out of reset, as seen from the ring domain,
   at that edge and at each of the four edges before it. Those are the edges
   at which the partitions took the frame, so a partition that accepted it
   cannot have been released or reset since. Otherwise the top sets the
   refused flag, counts it, and marks an abort pending.
3. The top synchronises its request into the core domain (two flip-flops).
   The apply shot is the first shot whose bin 0 is sampled at least 16 edges
   after the edge at which the synchronised request is first high. The top
   marks that shot with ``smp_apply`` beside ``smp_first``, provided that
   the synchronised request has stayed high after every edge up to t0-2,
   where t0 is the edge that samples the shot's bin 0. This is the only
   point at which the commit is decided.
4. Every node, the top included, copies its staging registers into its
   active registers at edge t0+2. The copy has no condition of its own, and
   it acts from bin 0 of the apply shot.
5. At the copy edge each node raises its acknowledge if its own
   synchronised request is high. Its ring side, seeing the synchronised
   acknowledge, drops the request and unlocks. The core side, seeing the
   request low, drops the acknowledge.

An abort releases the nodes that accepted a commit that the top refused.
When an abort is pending and the top's request and synchronised
acknowledge are low, the top's ring side clears the pending mark and raises
its request marked as an abort. The abort is marked at the first edge t
that is at least 16 edges after the synchronised request is first high and
samples no bin 0, on the same condition as an apply. The partitions see
``smp_apply`` high with ``smp_first`` low one edge later. At edge t+2 every
node whose synchronised request is high raises its acknowledge without
copying, and the handshake completes as after an apply. A commit frame that
the top refuses while an abort is in progress marks another abort, which
follows once the first has completed.

A node accepts no commit while its request or its synchronised
acknowledge is high. While locked, a node refuses writes and counts them.
The top is locked, and refuses writes, while its request is up, an abort's
included. Reads are always served. A commit frame cut short takes back the
requests of the nodes that accepted it and is never applied. Its header
leaves each node before the cut arrives, so it carries the done and refused
flags that the nodes set as it passed. If the top refused its header, the
abort that this marked goes ahead all the same, and releases nothing.

Resets and the commit protocol:

======================  =======================================================
Event                   Outcome
======================  =======================================================
Ring reset alone        Requests, locks, pending aborts and refused counts
                        clear at once. The ring side's view of the core
                        reset does not change. The staging registers and
                        the kind of the top's request (0x26 bit 3) return
                        to their defaults at the third ``ring_clk`` edge
                        after assertion, when that request is already low. The core side sees the request fall
                        through its synchroniser and drops its acknowledge
                        and any armed apply or abort. A commit whose apply
                        shot the top marked under step 3 is applied in
                        every node, since the copy edge
                        comes at most five ``clk`` cycles (37.5 ns) after the
                        ring reset asserts, before the staging registers
                        change. Otherwise the commit is dropped in every
                        node, and the active configuration is kept.
Core reset alone        Active registers return to defaults until the next
                        commit. Staging registers are kept. The ring side
                        sees the core reset, drops its request and unlocks,
                        and the top's pending abort clears, so a pending
                        commit is dropped. Commits are refused while the
                        core is in reset as seen from the ring, and a commit
                        frame that was in transit during a core reset is
                        refused by the top, and aborted if the top's ring
                        side sees the core out of reset when it returns.
Both                    Everything returns to defaults.
======================  =======================================================

Status crossing
---------------

The top node's status counters (shots, framing errors) live in the core
domain. A four-phase handshake copies a snapshot of them into ring-domain
registers continuously, so a read returns values no older than 16
``ring_clk`` cycles. After either reset the ring copy reads zero until the
first snapshot arrives. A read taken within 16 ``ring_clk`` cycles of a
change can therefore return the value from before it or the one after it
(see Verification timing).

Verification timing
-------------------

The model and the testbench use these exact relations.

* Ring bytes pass six registers: the top's entry stage, ``u_part0`` to
  ``u_part3`` and the top's return stage. A byte sampled on ``ring_in`` at
  ring edge m appears on ``ring_out`` after ring edge m+5.
* The request of ``u_part<k>`` rises at ring edge m+1+k and the top's at
  ring edge m+5, where m is the edge that sampled the commit header. An
  abort request rises at the first ring edge after m+5 at which the top's
  request and synchronised acknowledge are low.
* A ring reset is seen by a core-domain synchroniser like a level that
  changed at the instant the port fell, and a core reset is seen by a
  ring-domain synchroniser in the same way. The ring side of every node
  drops its request at its first edge after ``rst_n`` falls, and the top
  drops its abort marks at the same edge. The synchronised acknowledge of
  every node falls after the second such edge.
* A level that changes at an edge of one clock is first seen by the other
  domain's synchroniser at its first rising edge strictly later, and is
  visible at the synchroniser's output after its second such edge. A
  register acts on that output at the first edge of its own clock at which
  the output holds the new level. So the ring side drops its request at the
  edge after its synchronised acknowledge rises, and the core side drops
  its acknowledge at the edge after its synchronised request falls.

Six relations are left open, each with exactly two outcomes. The design
may take either outcome at each occurrence, but every later read and sample
must follow from the outcome taken.

============================  ============================  ============================
Relation                      Outcome A                     Outcome B
============================  ============================  ============================
The top refuses a commit      The core reset's clear of     The refusal marks an abort.
frame on the ring edge at     the abort mark acts, and no   Its request rises at the
which its ring side sees the  abort follows.                next ring edge at which the
core reset release. That                                    top is free, and the abort
edge still sees the core in                                 runs like any other. It
reset, and the next one                                     releases no node, since the
sees it out of reset.                                       core reset has dropped
                                                            every request.
A node's lock, synchronised   The read returns the value    The read returns the value
acknowledge, abort bits or    from before that edge.        from after it.
refused count changes on the
ring edge at which the node
takes a read's data byte.
A read of the top's counters  The value from before the     The value from after it.
(0x20 to 0x24) falls within   change, which is zero after
16 ``ring_clk`` cycles of a   a reset.
change of the counter or of
a reset port.
A strobe is sampled at the    The strobe is ignored and     The strobe is ignored and
edge at which ``corr_valid``  counted as inside a shot      counted as refused for
low cuts a running shot       (0x23).                       spacing (0x24).
short.
The node of a write locks or  The write is refused, so it   The write is done, so the
unlocks at the ring edge      is not written and is         byte is written. Where the
that takes the write's        counted.                      node locks, an apply of the
header, or at a later edge                                  commit that locked it copies
up to the one that takes its                                the byte.
data byte.
The edge at which an apply    The node raises no            The node raises its
or abort acknowledges falls   acknowledge.                  acknowledge as if it had
while a cut commit frame                                    accepted the frame.
holds a node's lock, or
within four ``clk`` cycles
after the cut takes it back.
============================  ============================  ============================

The first relation arises because the ring side clears the abort mark on
every edge at which its synchroniser of the core reset still holds the
reset, and that synchroniser can release on the very edge at which the
return stage takes the header. A read changes nothing, so the second and
third decide only the value read. A counter that changed more than once
within the 16 cycles gives a read more than two outcomes, and the bench
places no read there. The copy has no condition of its own, so the last
relation changes the acknowledge alone and never the active configuration.

RTL freeze
----------

The RTL is frozen at commit ``3db7102``, with ``NUM_LAGS`` = 6. Its
partition synthesizes to 17,994 cells, and the partition outline of
1035.20 by 933.66 um holds them and its three SRAMs at 51.9% (the outline
is sized for 52%). The die that follows is an L in a bounding box of
3352.32 by 1995.84 um, with the notch cut from x 2234.88 um and y
997.92 um, an area of 5.58 mm2. From freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the record of that
reason goes with the change.
