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
over 23 instants around the decision and the copy edge, and the model test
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

Not settled by the bench
------------------------

* At two core-reset positions the return edge of the top sees the core in
  reset and the next edge sees it out of reset. The specification allows
  either edge, so the bench leaves those reads unchecked.
* About half of the polls of the top's register 0x26 during an abort fall
  where the specification leaves the synchroniser's edge open, and are not
  checked. The value while the abort runs is.
* No bench case has a cut frame refused by a partition while the top is
  free.
