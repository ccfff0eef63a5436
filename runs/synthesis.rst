Synthesis record
================

Both levels were synthesised on 2026-12-22 by ``make synth`` from the RTL
under ``rtl/`` as it stood at 22:32 UTC, before its first commit (digest
of the folder's names and contents ``ffb36e8d0b16``), at the slow corner
(1.08 V, 125 C) against the functional constraints. The partition was
synthesised alone with its three SRAMs, and the top with the partition as
a black box that has the ports of its RTL. ``NUM_LAGS`` stood at its
default of 4. The settings are described under Synthesis in Tools.

Cell counts
-----------

Logic cells leave out buffers and tie cells, which placement makes anew.
Cell area leaves out the SRAMs. Counts are before scan insertion, clock
tree and repair.

=================  =====  ===========  =========  ==============  ========  ============
Level              Cells  Logic cells  Registers  Cell area       Estimate  Logic cells
                                                                            of estimate
=================  =====  ===========  =========  ==============  ========  ============
``xtc_partition``  15142  14717        2817       256,691 um2     18,000    82%
``sorrento_xtc``   3351   3187         1356       86,203 um2      10,000    32%
=================  =====  ===========  =========  ==============  ========  ============

The partition's three SRAMs add 169,827 um2. Both levels stay well under the
locked ceilings of twice the estimate (36,000 and 20,000 cells).

The partition met 7.5 ns by the synthesis estimate of the layout, with only
0.02 ns to spare. Its latest path runs from the active lag enables through
the replica sum into the replica register. The top met 7.5 ns with 1.45 ns
to spare.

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
parameter override in ``build/synth/trials`` (``make lag-trials``). The RTL
default was not changed.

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
registers. Every value from 2 to 6 stays under the estimate of 18,000.

Not checked
-----------

The counts are those of synthesis alone. Scan flops, the clock tree and
timing repair add area in the layout, and the partition's close margin at
7.5 ns is only an estimate until it is placed.
