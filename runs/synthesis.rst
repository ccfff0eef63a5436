Synthesis record
================

Both levels are synthesised by ``make synth`` at the slow corner (1.08 V,
125 C) against the functional constraints, as described under Synthesis in
Tools. The partition is synthesised alone with its three SRAMs. The top
reads the partition's placed LEF and slow Liberty, so the partition is
placed first. Logic cells leave out buffers and tie cells, which placement
makes anew. Cell area leaves out the SRAMs and the partitions. Counts are
before scan insertion, clock tree and repair.

Synthesis at NUM_LAGS = 6
-------------------------

Both levels were synthesised on 2026-12-22 from commit ``3e7c21e``, whose
RTL (digest of the names and contents under ``rtl/``: ``8ce7171efe00``)
sets ``NUM_LAGS`` to 6.

=================  =====  ===========  =========  ===========  ==========  ========  ============
Level              Cells  Logic cells  Registers  Clock gates  Cell area   Estimate  Logic cells
                                                               (um2)                 of estimate
=================  =====  ===========  =========  ===========  ==========  ========  ============
``xtc_partition``  17459  17054        2913       35           283,333     18,000    95%
``sorrento_xtc``   3365   3202         1356       51           86,286      10,000    32%
=================  =====  ===========  =========  ===========  ==========  ========  ============

Both levels stay under the locked ceilings of twice the estimate (36,000
and 20,000 cells). The partition grew by 2,337 logic cells and 96
registers over the first synthesis, close to the 1,150 logic cells and 48
registers a lag slot that the trials below foretold.

By the synthesis estimate of the layout the partition meets 7.5 ns with
0.01 ns to spare. Its latest path runs from the active coefficients
(``u_coef.coef_use``) through the multiplier of ``u_cancel_high`` into
``high_part_low``. The top meets 7.5 ns with 0.71 ns to spare, its latest
path running through the rounding of the update engine
(``u_update_engine.round_shifted`` to ``out_coefficient``). The placed
timing of both levels is in the placement record.

Synthesis now reads the platform's technology LEF, as the layout does. A
run of the partition with the kit's LEF gave a netlist identical byte for
byte.

First synthesis
---------------

The first synthesis ran on 2026-12-22 from the RTL under ``rtl/`` as it
stood at 22:32 UTC, before its first commit (digest ``ffb36e8d0b16``), with
``NUM_LAGS`` at 4. The top was synthesised with the partition as a black
box that has the ports of its RTL, and the kit's technology LEF was read.

=================  =====  ===========  =========  ==============  ========  ============
Level              Cells  Logic cells  Registers  Cell area       Estimate  Logic cells
                                                                            of estimate
=================  =====  ===========  =========  ==============  ========  ============
``xtc_partition``  15142  14717        2817       256,691 um2     18,000    82%
``sorrento_xtc``   3351   3187         1356       86,203 um2      10,000    32%
=================  =====  ===========  =========  ==============  ========  ============

The partition's three SRAMs add 169,827 um2. The partition met 7.5 ns by
the synthesis estimate of the layout, with only 0.02 ns to spare. Its
latest path ran from the active lag enables through the replica sum into
the replica register. The top met 7.5 ns with 1.45 ns to spare.

Registers that reset to 1 (17 in the partition, such as the active lag
taps, and 35 at the top, such as the step codes) are stored inverted behind
a flop with a clear, because the kit's only flop with a set pin is a scan
flop, which synthesis may not use. Synthesis builds the multiplexer that
lets ``test_mode`` bypass each reset synchroniser from gates, so it can
pulse if ``test_mode`` and the reset change together. That does not happen
in use, since ``test_mode`` is static.

Lag slots
---------

The partition was also synthesised with ``NUM_LAGS`` from 2 to 6, as a
parameter override in ``build/synth/trials`` (``make lag-trials``), on the
RTL of the first synthesis.

==========  =====  ===========  =========  ===========  ============
NUM_LAGS    Cells  Logic cells  Registers  Cell area    Logic cells
                                           (um2)        of 18,000
==========  =====  ===========  =========  ===========  ============
2           12850  12446        2721       229,369      69%
3           14018  13624        2769       242,877      76%
4           15142  14717        2817       256,691      82%
5           16398  16007        2865       270,321      89%
6           17429  17067        2913       282,886      95%
==========  =====  ===========  =========  ===========  ============

Each lag slot of the four pairs costs about 1,150 logic cells and 48
registers. The committed RTL at ``NUM_LAGS`` = 6 lands within 13 logic
cells of its trial.

Not checked
-----------

The counts are those of synthesis alone. Scan flops, the clock tree and
timing repair add area in the layout.
