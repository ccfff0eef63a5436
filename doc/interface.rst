Sorrento-XTC interface
======================

This is what is seen at the ports and registers of ``sorrento_xtc`` and of its
partition ``xtc_partition``. Arithmetic, framing and the commit protocol are
defined in the specification (doc/specification.rst). Every input is sampled
on the rising edge of its clock and every output changes just after it.

Top-level ports
---------------

=====================  =====  =====  ============  ===========================================
Port                   Dir    Width  Clock         Function
=====================  =====  =====  ============  ===========================================
``clk``                in     1                    core clock, 133.33 or 150 MHz
``rst_n``              in     1      async         core reset, active low
``ring_clk``           in     1                    ring clock, 25 MHz
``ring_rst_n``         in     1      async         ring reset, active low
``corr_valid``         in     1      ``clk``       correlator sample valid
``corr_data``          in     96     ``clk``       channel c in bits 12c+11:12c, signed
``strobe_shot``        in     1      ``clk``       shot strobe, one cycle or more
``strobe_adapt``       in     1      ``clk``       adaptation flag of the strobed shot
``det_valid``          out    1      ``clk``       cleaned sample valid
``det_first``          out    1      ``clk``       bin 0 of an accepted shot
``det_data``           out    128    ``clk``       channel c in bits 16c+15:16c, signed
``ring_in_valid``      in     1      ``ring_clk``  ring byte valid
``ring_in_data``       in     8      ``ring_clk``  ring byte
``ring_out_valid``     out    1      ``ring_clk``  ring byte valid
``ring_out_data``      out    8      ``ring_clk``  ring byte
``scan_en``            in     1      shift mode    scan shift enable, also the clock gates' test enable
``test_mode``          in     1      static        bypasses reset synchronisers
``scan_in``            in     10     shift mode    chain inputs
``scan_out``           out    10     shift mode    chain outputs
=====================  =====  =====  ============  ===========================================

The core clock runs at 133.33 MHz in the standard grade and at 150 MHz in
the fast grade. Both grades are the same design and the same layout.

A sample taken from ``corr_data`` at rising edge n leaves on ``det_data``
just after edge n+17, so the detector takes it at edge n+18. The latency is
18 cycles at both grades (17 up to release 1.4). ``det_valid`` is
``corr_valid`` delayed by the same 18 cycles, and ``det_first`` marks bin 0
of an accepted shot on the same edge as that bin's ``det_data``.

The top registers ``corr_valid``, ``strobe_shot`` and ``strobe_adapt`` at
the pins, beside ``corr_data``. Every edge that samples ``strobe_shot``
high is one strobe, with ``strobe_adapt`` sampled at that edge. The
framing rules of the specification are unchanged at the ports: a strobe
and the valid edges are judged at the same edges as before, and only the
internal status counters change one edge later.

Scan chains keep to one clock domain. Chain k (0 to 3) is ``u_part<k>``'s core
chain, chain 4+k its ring chain, chain 8 the top's core chain and chain 9 the
top's ring chain. In functional mode ``scan_en`` and ``test_mode`` are low.

Partition ports
---------------

Every partition port is registered at the partition edge. Edges are those of
the partition's own frame, and all four copies are placed in R0.

=====================  =====  =====  ============  =====  ====================================
Port                   Dir    Width  Clock         Edge   Function
=====================  =====  =====  ============  =====  ====================================
``smp_valid``          in     1      ``clk``       west   sample valid
``smp_first``          in     1      ``clk``       west   bin 0 of an accepted shot
``smp_apply``          in     1      ``clk``       west   with ``smp_first``: this shot applies a
                                                          commit; without it: abort
``smp_data``           in     24     ``clk``       west   channel 2k in 11:0, 2k+1 in 23:12
``nbr_in_lo``          in     12     ``clk``       west   channel 2k-1 from the station
``nbr_out_lo``         out    12     ``clk``       west   channel 2k to the lower partition
``nbr_in_hi``          in     12     ``clk``       east   channel 2k+2 from the station
``nbr_out_hi``         out    12     ``clk``       east   channel 2k+1 to the higher partition
``cln_valid``          out    1      ``clk``       south  cleaned valid
``cln_first``          out    1      ``clk``       south  cleaned bin 0
``cln_data``           out    32     ``clk``       south  channel 2k in 15:0, 2k+1 in 31:16
``rb_valid``           out    1      ``clk``       east   readback beat valid
``rb_data``            out    16     ``clk``       east   readback beat
``cw_valid``           in     1      ``clk``       east   coefficient write valid
``cw_data``            in     12     ``clk``       east   new coefficient
``ring_in_valid``      in     1      ``ring_clk``  west   ring byte valid
``ring_in_data``       in     8      ``ring_clk``  west   ring byte
``ring_out_valid``     out    1      ``ring_clk``  east   ring byte valid
``ring_out_data``      out    8      ``ring_clk``  east   ring byte
``clk``, ``rst_n``     in     1                    west   core clock and reset
``ring_clk``,          in     1                    west   ring clock and reset
``ring_rst_n``
``scan_en``,           in     1                    west   test controls
``test_mode``
``scan_in``            in     2                    west   chain 0 core, chain 1 ring
``scan_out``           out    2                    east   chain 0 core, chain 1 ring
=====================  =====  =====  ============  =====  ====================================

``nbr_out_lo`` and ``nbr_out_hi`` are driven by the partition's input
register. The top's exchange station registers each of them once, so a sample
takes two cycles from one partition's input register to the other's exchange
register. The top drives ``u_part0.nbr_in_lo`` and ``u_part3.nbr_in_hi`` with
zero.

The top takes ``det_valid`` and ``det_first`` from ``u_part2``'s ``cln_valid``
and ``cln_first``. All four partitions produce the same values.

Readback
--------

Each readback is one 64-bit word sent as four 16-bit beats on consecutive
cycles with ``rb_valid`` high, least significant beat first. Beats of
different readbacks never interleave. A partition sends at most four
readbacks per 16 cycles, which is the bus's full rate.

=========  =======================================================
Bits       Field
=========  =======================================================
19:0       P, signed
38:20      E, unsigned
50:39      c, the coefficient fetched for the shot, signed
52:51      pair p within the partition
53         cancellation was on for p in the shot that wrote the bank
54         the bank holds a complete shot
63:55      zero
=========  =======================================================

P and E leave out the clipped bins of the pair's channel (Sorrento-XTC
specification, Zone statistics). A bin is clipped when its own sample, or a
neighbour sample that an enabled slot of either pair of the channel reads,
is -2,048 or 2,047. Release 2.1 leaves out only the bins whose own sample is
at full scale, and releases up to 2.0 count every bin. The format of the
readback is the same in all of them.

Coefficient write
-----------------

The update engine returns one single-cycle beat on ``cw_valid`` and
``cw_data`` for every readback, in readback order. The partition writes it
to the address of the oldest readback that has no write yet. At most eight
readbacks of a partition are outstanding.

The write carries the coefficient of the readback (bits 50:39) unchanged
whenever the bank's shot may not adapt, for example when that shot was cut
short or, from release 1.4 on, a long shot. The top takes the long shot from
its own shot framing, so the readback word, its completion bit (bit 54) and
the partition are the same in every release. Releases up to 1.3 write an
adapted coefficient after a long shot.

Configuration ring
------------------

The ring carries frames of exactly three bytes on consecutive ``ring_clk``
cycles with valid high: a header, an address and a data byte. A frame starts
at the first valid byte after a cycle with valid low, or after the third byte
of the previous frame. A frame cut short by valid low is forwarded with the
hop count and flags that the nodes set on its header, and no node writes or
counts it.

Header byte:

======  ============================================================
Bits    Field
======  ============================================================
7:6     command: 00 none, 01 write, 10 read, 11 commit
5:3     hop count
2       done, set by the node that served the frame
1       refused, set by a node that refused the frame
0       reserved, forwarded unchanged
======  ============================================================

Nodes are passed in the order top (entry), ``u_part0``, ``u_part1``,
``u_part2``, ``u_part3``, top (return). Every node but the top's return
stage decrements the hop count, modulo 8, as it forwards the header. A node
that receives a write or read with hop count zero serves it. So hop 0
addresses the top node and hop 1 + k addresses ``u_part<k>``. The return
stage serves no read or write, so hop counts 5 to 7 address no node.

* Write: the node writes the data byte to its staging register at the address
  and sets done, or sets refused while locked.
* Read: the node replaces the data byte with the register's value and sets
  done.
* Commit: each partition node accepts or refuses it as it passes, and
  passes it on, with its hop count decremented, once the refused flag is
  set. The top's entry stage forwards it, and its return stage accepts or
  refuses it for the top node and then sets done if it accepted. A commit
  that returns with done clear was not applied anywhere, and the top aborts
  it.

Every byte spends one ``ring_clk`` cycle in each of the six stages, so a byte
on ``ring_in`` at edge m leaves on ``ring_out`` after edge m+5.

Partition node registers
------------------------

===========  ======  ====================================================
Address      Access  Contents
===========  ======  ====================================================
8p + i       R/W     lag slot i of pair p (i < 8): bit 7 enable, bits 4:0
                     lag, two's complement; a written lag outside -8..+8
                     is stored clamped; slots at or above ``NUM_LAGS``
                     read 0 and ignore writes
0x20         R/W     bits 3:0 cancel enable of pairs 0 to 3
0x21         R       bits 2:0 ``NUM_LAGS``
0x22         R       refused count, modulo 256
0x23         R       bit 0 locked, bit 1 synchronised acknowledge
other        R       zero
===========  ======  ====================================================

Defaults: every slot 0x00, cancel enables 0.

Bits that the map does not name read as zero. A write to a read-only or
unmapped address sets done and changes nothing, and while the node is
locked it is refused and counted like any write.

Top node registers
------------------

===========  ======  ====================================================
Address      Access  Contents
===========  ======  ====================================================
q (0-15)     R/W     global pair q: bit 7 adaptation enable, bits 3:0
                     step code; a written code 0 or 1 is stored as 2
0x10         R/W     energy floor ``energy_min``: no update where E is
                     below 16 times this value
0x20         R       accepted shots, modulo 256
0x21         R       shots cut short by a valid gap, modulo 256
0x22         R       long shots, modulo 256
0x23         R       strobes inside a shot, modulo 256
0x24         R       strobes refused for spacing, modulo 256
0x25         R       refused count of the top node, modulo 256
0x26         R       bit 0 locked, bit 1 synchronised acknowledge, bit 2
                     abort pending, bit 3 set while the request is up as
                     an abort
other        R       zero
===========  ======  ====================================================

Defaults: every pair 0x04 (adaptation off, step 4), energy floor 0x04.
Registers 0x20 to 0x24
are the ring copy of the core-domain counters (see Status crossing in the
specification).

The top is locked, and refuses writes, while its request is up, an abort's
included. Unnamed bits and writes to read-only or unmapped addresses behave
as in a partition node.

Where requests meet
-------------------

=========================================  ===============================================
Requests                                   Outcome
=========================================  ===============================================
Coefficient fetch and engine write-back    The fetch wins. The write waits in the
on the coefficient memory                  partition's queue and lands in the next free
                                           cycle, always before the next fetch of its
                                           address.
Coefficient clear after reset and          The clear wins. Fetches and writes wait; a
anything else                              shot started meanwhile is a zero-coefficient
                                           shot.
Bank write and readback                    Never the same bank: shot k writes bank k mod 2
                                           while shot k+1's readbacks read the other.
Ring write and a pending commit            The write is refused, counted, and the frame's
                                           refused flag is set. Staging is unchanged.
Commit and a pending commit                The later commit is refused and counted
                                           by the first node that is still locked,
                                           passed on by the later partitions,
                                           refused and counted by the top, and
                                           aborted.
Commit and a core reset                    Refused while the ring side sees the core in
                                           reset; a pending commit is dropped; a
                                           commit in transit during the reset is
                                           refused by the top and aborted.
Apply and a ring reset                     Decided once, by the top, at the apply
                                           shot's bin 0; every node copies or none
                                           does. Staging keeps its values for three
                                           ``ring_clk`` edges after the reset asserts.
Strobe and a running shot                  The strobe is ignored and counted; the shot
                                           goes on.
Strobe and an armed shot                   The shot is re-armed with the new adaptation
                                           flag.
Readbacks of four partitions at the        Round-robin, one update a cycle; order within a
update engine                              partition is kept.
=========================================  ===============================================
