Metal-only change of release 1.4
================================

Release 1.4 keeps a long shot's statistics from updating a coefficient
(Sorrento-XTC specification, Shot framing and Coefficient update). The
change is made in the top's shot control, where the long shot is detected,
and in metal and vias alone on release 1.3's routed top. The partition is
release 1.3's, unchanged.

The frozen base
---------------

rtl/, tb/, model/ and the layout scripts of release 1.3 stay as they are,
and ``make`` builds release 1.3's databases from them. The release run of
release 1.4 (Release 1.4 sign-off), a build of the release commit into an
empty folder, gave hand-off views equal to those of release 1.3's release
run (Release 1.3 sign-off), as did a working build of main before it: ``scripts/handoff_sums.py --check
runs/handoff_1.3_sums.txt`` passed all 30 files, 24 of them byte for byte
and the GDS and SPEF files of both levels once their write dates are left
out (each GDS header and each SPEF ``*DATE`` line). The routed DEFs of both
levels were byte for byte those of the release run too. ``make handoff``
runs that comparison as ``release-1.3-check``.

The patches
-----------

``eco/`` holds the change as patches, which ``make eco-sources`` applies
to a copy of rtl/, model/, tb/ and the case generator in
``build/eco1/src``. The patched generator then writes the patched bench's
cases from the patched model, and the model's unit tests run.

==================  ================================================================
Patch               Change
==================  ================================================================
``rtl.patch``       ``xtc_shot_ctrl``: ``adapt_current`` is cleared on
                    ``long_event``, the edge after t0+1,024, so the next shot's
                    ``adapt_previous`` is low
``model.patch``     the engine keeps c after a long shot; six unit tests
``tb.patch``        the bench's default case folder; a ``long_shots`` part of
                    the ``framing`` case with the eight cases of the rule;
                    ``lag_edges`` drops valid for one edge after each shot, so
                    that its shots stay complete and adapt
==================  ================================================================

``eco/design.json`` is the design file of the change: the partition's and
the common RTL as they stand, the top's from the patched copy, and the
patched bench, cases and model. The patched RTL is synthesized in the
patched copy (``build/eco1/synth``, 3,430 cells), and that netlist is the
reference of the sign-off's equivalence check.

The patched bench passes all twelve runs on the patched RTL, and the
``framing`` run fails on release 1.3's RTL. ``make eco-mutants`` runs the
whole bench on six hand-made mutants of the changed lines and on release
1.3's file, and every one fails a run (``build/eco1/mutants/summary.log``):

==============  ==========================================  ====================
Mutant          Change                                      Caught by
==============  ==========================================  ====================
release13       release 1.3's ``xtc_shot_ctrl.v``           framing
no_clear        the clearing removed                        framing
inverted        cleared when ``long_event`` is low          10 of 12 runs
stuck_one       set instead of cleared                      framing
completed       cleared on ``completed``                    10 of 12 runs
one_late        cleared on ``long_event & corr_valid``      framing
previous        ``adapt_previous`` cleared instead          framing
==============  ==========================================  ====================

The sign-off's own draw on the patched RTL gives 28 of 30 and 14 of 20 at
the top, as release 1.3 did, against bars of 26 and 14. No mutant of the
draw fell on the changed lines, which the hand-made ones cover.

The layout change
-----------------

``flow/eco_metal.tcl`` is the stage (``make eco-final``). It reads release
1.3's routed top (``build/top/6_final.odb``), finds the cells by the
register, checks each one's cell and connections, and stops if any
differs from what it expects:

=====================  ===================  ===================================
Cell                   Type                 Role
=====================  ===================  ===================================
``u_shot_ctrl.adapt_   ``sg13g2_sdfrbpq_1``  the long-shot flag's register
current$_DFFE_PP0P_``
``_4363_``             ``sg13g2_inv_1``     its D input
``_4362_``             ``sg13g2_a22oi_1``   selects ``adapt_armed`` on
                                            ``start_event`` (A1, A2) and keeps
                                            the flag on ``_1982_``, the inverse
                                            of ``start_event`` (B1, B2)
=====================  ===================  ===================================

The keep term becomes ``nor(start_event, long_event)``, which gives the
patched RTL's next state. The stage takes the free ``sg13g2_nor2_1`` of
the nearest group, ``commit``, whose inputs hang on the fewest tie nets.
That is ``spare_commit_6`` at 1294.08, 1372.14 um, 158 um from the select
gate. Its two inputs leave the tie net ``spare_commit_lo_8`` for
``u_shot_ctrl.start_event`` (A) and ``u_shot_ctrl.long_event`` (B), its
output drives the new net ``eco1_adapt_keep``, and ``_4362_/B2`` leaves
``_1982_`` for it. The spare and the tie net are dont_touch, which is
lifted for the edit and set again after it.

The five touched nets lose their wires, inside an incremental global
route, and the router's detailed route wires them again. It ends with no
violation, and the antenna check finds none. The stage took 7 s.

========================  ===========  ===========  ================================
Net                       Wire before  Wire after   Layers after
========================  ===========  ===========  ================================
``u_shot_ctrl.start_      67.7 um      205.9 um     Metal1 to Metal4
event``
``u_shot_ctrl.long_       96.7 um      186.0 um     Metal1 to Metal4
event``
``_1982_``                48.1 um      48.3 um      Metal2 to Metal4
``spare_commit_lo_8``     23.6 um      24.2 um      Metal1 to Metal3
``eco1_adapt_keep``       new          159.3 um     Metal2 to Metal4
========================  ===========  ===========  ================================

A comparison of the two DEFs finds exactly these five nets changed, and
every other net's wiring and every component line alike.

.. image:: ../doc/images/sorrento_xtc_eco1.png
   :width: 360

The picture (``make eco-picture``, written by ``scripts/eco_picture.py``)
shows the cells around the change, with the spare, the select gate and
the three registers filled, the new wires coloured by layer (Metal1 blue,
Metal2 red, Metal3 green, Metal4 ochre) and the wires that they replaced
dashed. The spare stands at the top, the shot control at the bottom. The
sign-off's frozen check on ``signoff/sorrento_xtc_eco1.toml`` confirms it
against the rebuilt release 1.3 top: ports, pins, pin order, outline, base
layers (cells, places and fill) and clock tree are kept, with 0 cells
added, removed, moved or resized and 5 nets rerouted, the bound that the
configuration sets. No hold or slew fix was needed.

The changed paths
-----------------

``make eco-path`` times the paths through the spare at each corner with
the hand-off constraints of func mode (``build/eco1/top/reports``):

======  ==========================  ==============  =============
Corner  From                        Setup (ns)      Hold (ns)
======  ==========================  ==============  =============
slow    ``start_event`` (A)         5.819           1.082
slow    ``long_event`` (B)          5.945           0.928
typ     ``start_event`` (A)         6.405           0.639
typ     ``long_event`` (B)          6.472           0.549
fast    ``start_event`` (A)         6.720           0.384
fast    ``long_event`` (B)          6.763           0.331
======  ==========================  ==============  =============

The spare's output slews at 0.295 ns at the slow corner with 20 fF of
wire and pin, within the limits.
