Second plan review cases
========================

Five cases from a second review of the plan were each given a directed
test, run first on the design of commit ``82afe8c``. Four of them failed,
in the reference model, in a timing check or in both, and the
specification, the model and the RTL were changed at the cause (commits
``9a9bcf9``, ``ac5257d`` and ``3db7102``). The findings are entered in the
design review as 14 to 18.

Joint step of two pairs
-----------------------

Both pairs of a channel adapt from one residual. With identical neighbour
returns for channel 3 (channels 2 and 4 carrying one echo) they act as one
loop whose step is the sum of both, up to 1.5 at step code 1. The model
test drives that case with the update rule at step 1 and at step 2.

==================================  =================  ===============
Step code                           c6 + c7 after 12   zones that hit
                                    shots (target      a rail
                                    1229)
==================================  =================  ===============
1 (the old lowest code)             2206               29 of 64
2 (a written 0 or 1 now stored)     mean error 91      none
==================================  =================  ===============

The step code is now clamped to 2. The step_joint part of bench run
``step_zero`` checks the clamp and the convergence against the model.

Ring reset under a commit copy
------------------------------

Each node copied its staging registers under its own synchronised request
and the asynchronously asserted ring reset, while the same reset cleared
the staging registers. The model assumed that the reset reaches every node
at once, so its test stayed all-or-none. The routed layout says otherwise.
A timing report of the flat design (slow corner, the routed top and
partitions of ``82afe8c``, ``report_checks -unconstrained`` from
``ring_rst_n``) gave these arrivals::

    u_part0  copy enable (u_active_gate GATE)   2.163 ns   staging reset   2.187 ns
    u_part1  copy enable                        2.528 ns   staging reset   2.625 ns
    u_part2  copy enable                        2.657 ns   staging reset   2.753 ns
    u_part3  copy enable                        2.981 ns   staging reset   3.138 ns

A ring reset that falls in the 0.8 ns between the first and the last copy
enable, ahead of the copy edge, stops the copy in ``u_part0`` and leaves
it in ``u_part3``, and one a few tens of picoseconds later than the copy
enable copies registers that are being reset. The commit is now decided
once, by the top at bin 0, every node copies without a condition of its
own, and the staging registers take their reset three ring edges late. The
commit_ring_reset part of bench run ``reset_ring`` sweeps the assertion
over 53 positions, twelve of them close around the decision and the copy
edge and the rest across the whole transfer, and the model test
checks that the staging registers change at least 63 ns after the last
copy.

Core reset with a commit frame in transit
-----------------------------------------

The model test places a core reset at 54 positions against a commit frame
on its way round the ring. On the old protocol 22 of them copied in only
some nodes, from the top with three partitions down to the top alone. The
refused flag now travels with the frame, the top refuses a frame that met
a refusal, a core reset or a handshake of its own during its transit, and
an abort releases the nodes that had locked. The commit_core_reset part of
bench run ``reset_core`` checks all five nodes or none, that no node stays
locked, and that the next commit applies.

Replica of one quantisation step
--------------------------------

A neighbour with no echo and one bin of y8 = 1 (E = 1), against the
channel's own target (r8 = 63), moved coefficients c5, c9 and c13 from 0
to 2047 in one update in the old model. With the energy floor (E at least
64 by default) and rounding to nearest, E = 1 and E = 63 make no update
and E = 64 does. The energy_floor part of bench run ``cancel_off_adapt``
also checks a floor of 0, which brings back the old behaviour, and a floor
of 255.

Shot cut short and early strobes
--------------------------------

A complete shot, then one cut short at bin 320, then a strobe inside that
shot and three before the spacing of 1,100 edges has passed. The test
passed on the old model and on the old RTL with the old arithmetic: the
strobes are ignored and counted, only zones 0 to 20 are updated from the
complete shot, the cut shot updates nothing, and later shots adapt. The
design was left as it was. The short_shot part of bench run ``framing``
keeps the case.

Open points checked by the bench
--------------------------------

The bench used to leave three things open: the top's reads at two core
reset positions, 51 of the 185 reads of the top's register 0x26 in part
``commit_core_reset``, and a cut commit frame refused by a partition while
the top is free. The specification now names the two outcomes of each relation
that it leaves open (Verification timing), and the model runs a case once
more with the second outcome wherever later lines follow from it. Each case
holds outcome A in its expected lines and both outcomes of every line that
an open point decides in ``core_alt.hex`` and ``ring_alt.hex``. The bench
passes an open point only if all of its lines take the same outcome, and it
fails a line whose value neither outcome has. Every other line has one
value.

The RTL took these outcomes in the twelve runs:

=========================================  ================================  ======  ==================
Open point                                 Runs                              Points  Outcome of the RTL
=========================================  ================================  ======  ==================
Abort mark on the ring edge at which the   ``reset_core`` (part              8       A at all 8: no
ring side sees the core reset release      ``commit_core_reset``) 2,                 abort
                                           ``reset_min`` 6
Status register changing on the edge at    ``reset_core`` 27, ``reset_min``  34      B at all 34
which the node takes a read's data byte    1, ``ring_regs`` 6
Counter read within 16 ring cycles of a    ``workload`` 1, ``framing`` 4,    6       A at 3, B at 3
change or a reset                          ``reset_core`` 1
=========================================  ================================  ======  ==================

The two positions of the earlier record are those of ``commit_core_reset``.
Each of their groups holds the three polls of 0x26 that follow the refusal,
which read 0 under A and 4 or 9, then 9, then 11 or 2 under B. The six of
``reset_min`` hid behind the same reading, each with the one read of 0x26
that follows. The 34 reads on a changing edge are all reads of the top
node, whose entry stage registers the data byte before it reads, so it
returns the value from after the edge. No partition read fell on such an
edge.

======================================================  ============  ============
Figure                                                  Before        After
======================================================  ============  ============
Read frames in the twelve runs                          1,391         3,210
Reads not checked                                       85            0
Headers not checked (frames cut short or met by a       8             0
ring reset)
Reads of 0x26 in ``commit_core_reset`` not checked      51 of 185     0 of 185
Clock cycles of the twelve runs                         188,236       286,744
======================================================  ============  ============

Of the 185 reads of 0x26 in ``commit_core_reset``, 152 now have one value,
27 fall on a changing edge and 6 are decided by an abort mark. To check
every read, the model now keeps to the specification where it used to span
later readings of its own: the acknowledge rises at the copy edge, each
side acts on a synchronised level at the first edge that holds it, the ring
side drops its lock at its first edge after ``rst_n`` falls, and its
acknowledge synchroniser empties over two edges after a core reset.

Cut frame refused by a partition
--------------------------------

No such case exists while the top is free. A model test places commit
frames of one, two and three bytes on every free ring line across an
applied commit and across two aborts, and every frame that a partition
refused met the top busy at one of the edges at which the partitions took
it, or with an abort pending. A partition is locked only by a frame that
the top has taken or will abort, and the two sides release on the same
edges. The top's side of such a refusal is tested by frames that enter
with the refused flag already set, as a partition leaves a frame that it
refuses. The ``cut_refused`` part of run ``ring_regs`` sends three of them,
cut after the header, cut after the address byte and whole, each while
every node is free. Each leaves the ring with refused set and done clear,
the partitions pass it on and count nothing, the top refuses it, counts
only the whole one, and aborts each alone, which the polls of 0x26 show.
Nothing applies until a whole commit follows, which applies in every node.

Resets at their minimum length
------------------------------

A core reset lasts two ``clk`` cycles and a ring reset four ``ring_clk``
cycles in every position below. A ring reset falls only between ring
edges, so against a request's rise it moves in steps of 40 ns. Against the
apply shot's bin 0, which the case places freely, it reaches every ``clk``
cycle.

=========  ========================================  =======================  =========
Reset      Where it falls                            Run (part)               Positions
=========  ========================================  =======================  =========
both       from a random start, then with traffic    ``reset_min``            2
core       alone, with traffic                       ``reset_min``            1
ring       alone, with traffic                       ``reset_min``            1
core       every ``clk`` cycle from 32 before the    ``reset_min``            88
           synchronised request of a commit to 60
           after it, past the acknowledge's drop
both       the same span of a commit                 ``reset_min``            88
                                                     (``transfer_resets``)
core       every ``clk`` cycle from 4 before the     ``reset_min``            61
           rise of an abort request to 56 after it   (``transfer_resets``)
both       the same span of an abort                 ``reset_min``            61
                                                     (``transfer_resets``)
ring       every ring cycle from one before the      ``reset_min``            39
           rise of an abort request to 11 after it,  (``transfer_resets``)
           at each of its three phases against clk
ring       every ``clk`` cycle from 16 before the    ``reset_ring``           53
           apply shot's bin 0 to 24 after it, and    (``commit_ring_reset``)
           the first five ring cycles after the
           request rises
core       every second ``clk`` edge of a commit     ``reset_core``           26
           frame's passage round the ring            (``commit_core_reset``)
=========  ========================================  =======================  =========

The rows of ``transfer_resets`` and all but twelve of ``commit_ring_reset``
are new. In each position every node is read after the reset, and the next
commit or abort finds every node free. Undisturbed, the abort's
acknowledge drops 34 ``clk`` cycles after its request rises and the
commit's 16 or 17 after its copy edge, so each span ends after the ring
side has seen the drop.

Bad inputs
----------

``gen_cases.py --bad MODE --out build/bad_cases/MODE reset_core`` writes
run ``reset_core`` with one open point spoiled, and the bench ran on it:

=========  ==========================================  ==========  ==========================================
Mode       Spoiled                                     Verdict     First line of the bench
=========  ==========================================  ==========  ==========================================
both       both outcomes of the counter read at ring   BENCH FAIL  ``ring cycle 922: open point 0 expects A
           line 922                                                15a/15a or B 15b/15b, got 100``
only-a     outcome A alone, the one the RTL takes      BENCH FAIL  ``ring cycle 922: open point 0 expects A
                                                                   15a/15a or B 101/101, got 100``
only-b     outcome B alone                             BENCH PASS
mixed      A and B swapped on the first line of the    BENCH FAIL  ``ring cycle 2244: open point 26 took
           abort mark at ring edge 2235                            outcome B at ring cycle 2241, got 100,
                                                                   which is outcome A``
=========  ==========================================  ==========  ==========================================

So a value that fits neither outcome fails, a third value in place of the
outcome taken fails while the other outcome alone is still accepted, and
a group whose lines take different outcomes fails. The committed cases are
the good ones.

Runs
----

The bench's twelve runs pass, 286,744 ``clk`` cycles in about 4 s of
simulation. The model's 82 tests pass, and the case check finds every case
file as the generator writes it. The sign-off command's lock, design,
bench, mutant and coverage checks pass at both levels, with the same
figures as before the change and the survivors listed under Surviving
mutants:

=================  ================  ================  =======  ========
Level              Mutants, all      Mutants, control  Lines    Branches
=================  ================  ================  =======  ========
``xtc_partition``  29 of 30 (96.7%)  18 of 20 (90%)    100%     99.0%
``sorrento_xtc``   29 of 30 (96.7%)  15 of 20 (75%)    100%     99.4%
bar                85%               70%               90%      90%
=================  ================  ================  =======  ========

Still unchecked
---------------

``ring_out_data`` while ``ring_out_valid`` is low is checked only until
the first byte after a ring reset has left, since the interface does not
define it. From the random start of run ``reset_min``, the 44 ``clk``
cycles before the first core release and the ring cycles before the first
ring release are not judged. The RTL took one outcome at every open point,
so the other outcome of each is checked only as a model run. Stimulus
whose outcome the specification leaves open in other ways is kept out of
the cases, and the model refuses it: a strobe on the edge that cuts a shot
short, a cut commit frame's lock that meets an apply or abort, and a write
whose node locks or unlocks between its header and data bytes.
