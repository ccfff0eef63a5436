Eight-bit residual of release 3.2
=================================

Release 3.1 took the zone statistics' residual at 7 bits. The
specification gave ``r8 = sat7((r + 256) >>> 9)``, clamped to -64 .. 63,
``xtc_cancel`` saturated r8 to 7 bits ahead of its register, and
``xtc_zone_stats`` multiplied that by y8. At this scale the 16-bit cleaned
sample spans -64 to 64, so +64 became 63 and every cleaned sample of 32,512
or more counted one step low in P. The reference model and the bench cases
made from it took the same clamp, so the bench passed.

Release 3.2 takes r8 as ``(r + 256) >>> 9``, -64 to 64, an 8-bit signed
value with an 8 x 8 product. The RTL takes it from the difference before
saturation and clamps it to -64 and 64, the values that the saturated
cleaned sample gives. The scale, y8, the widths of P and E, the readback
format and the update rule are those of release 3.1.

Bench
-----

The model's ``residual8`` lost its clamp, and its tests now expect 64 at
32,512 and 32,767 and -64 .. 64 over the whole 16-bit range. The cases
were generated again. Only cases with a cleaned sample of 32,512 or more
in an adapting, unclipped bin changed, and only where that P set a
coefficient that a later shot used:

==============  ======================================  ==================
Case            What differs                            First line changed
==============  ======================================  ==================
framing         shots 30 and 31, zones 17 to 23, and    41,445
                the coefficients of shot 33 (20 lines)
edge_channels   shot 0, pair 1, zone 40 (16 lines)      4,257
lag_edges       1,843 P entries (11,534 lines)          9,779
saturation      32 P entries of its last shot, which    unchanged
                no later shot uses
==============  ======================================  ==================

The fast grade's copies (``edge_channels``, ``framing_1``, ``lag_edges_2``
to ``lag_edges_4``) changed in the same way. The ``saturation`` case gained
the part ``full_scale_r8``: channel 3 at 2,046 against channel 2 at 1,000
over zone 0 of three shots, the first of them an apply shot, with pair 6
cancelling and adapting at c = 0. The cleaned sample is 32,736, so r8 = 64,
y8 = 31, P = 31,744 and E = 15,376, the write after shot k+1's readback
carries 992, and ``det_data`` channel 3 reads 24,986 at bin 0 of shot k+2.
The generator asserts each of these figures, and the 7-bit figures (P =
31,248, a write of 977, 25,103 at that bin) against the model with the
earlier rule.

On the RTL of release 3.2 every run of the bench passes::

    +test=saturation: compared 10563 of 10563 clk cycles and 202 of 1980 ring cycles, 0 mismatches
    BENCH PASS

On the RTL of commit ``822edbc`` (release 3.1) with the new cases,
``saturation``, ``edge_channels``, ``framing`` and ``lag_edges`` fail, each
first at the line that the model gives, and the other eight pass::

    FAIL  +test=saturation
          MISMATCH clk cycle 9425: det_data channel 3 expected 24986 (619a) got 25103 (620f)

Line 9,425 is bin 0 of shot k+2 in the new part. The fast grade's bench
runs twelve of its cases, and ``saturation`` is not among them, so the new
part runs in the standard grade's bench alone. ``framing_1`` and
``lag_edges_2`` carry the change at the fast grade.

Layout
------

Both levels were laid out again from RTL. The partition itself closed at
once, but its new views moved the top, and two causes had to be fixed
before the top met its bars again. The runs, at 6.666 ns (flow's final
timing, slow corner setup and fast corner hold):

=====  ===========  ====================================  ===============  ===============
Run    Commit       Change                                Partition setup  Top setup, hold
=====  ===========  ====================================  ===============  ===============
R14    ``37c2544``  release 3.1 (seed 2)                  0.378            1.300, 0.085
R15    ``6d258ae``  8-bit residual (seed 2)               0.399            0.856, 0.084
R16    ``ed61dfc``  top's hold cells sized up (seed 2)    0.399            1.245, 0.084
R17    ``137f6a0``  partition's clock roots moved to      0.382            1.192, 0.084
                    their pins (seed 2)
R18    ``47cb27e``  a buffer beside each of the           0.397            1.255, 0.081
                    partition's clock pins instead
                    (``b9daea5``), top at seed 3
=====  ===========  ====================================  ===============  ===============

Hold cell in front of ``corr_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At R15 the top's func setup fell to 0.856 ns on ``corr_valid`` into its
five registers. The clock stage had put a sg13g2_buf_1 (``hold3091``) in
front of all five, which took 0.552 ns at the slow corner with a slew of
0.594 ns. The hold trace (``scripts/hold_cell_trace.tcl``) showed that the
cell was needed: without it the paths' hold slack would be 0.058 ns in the
sign-off's view and -0.021 ns in the flow's, against a margin of 0.08 ns.
So the routed rounds could neither step it down nor remove it. At the top
such a cell now takes sg13g2_buf_2 and then sg13g2_buf_4 while its hold
margin stays and its setup slack grows. Two cells were sized up, and setup
rose to 1.245 ns (R16).

Partition clock pin
~~~~~~~~~~~~~~~~~~~

At R16 flat port skew missed at all four seeds (0.177 to 0.220 ns against
0.133 ns), and seed 4 also missed the top's setup:

========  ========  ======  =========  ==========  =========  ==========  ==================
Seed      Overflow  Grade   Top setup  Flat setup  Port skew  Stage skew  Verdict
========  ========  ======  =========  ==========  =========  ==========  ==================
1         0, 0      fast    1.081      0.411       0.182      0.108       port skew
2         8, 0      fast    1.245      0.411       0.177      0.097       port skew
3         2, 1      fast    1.291      0.411       0.220      0.150       overflow, port skew
4         0, 0      fast    1.000      0.411       0.178      0.116       top setup, port skew
========  ========  ======  =========  ==========  =========  ==========  ==================

The clock stage plans the buffers in front of each copy's clock pin with
fixed delays (0.13 ns for sg13g2_buf_4), and at R16 each buf_4 added
0.18 ns. The cause was in the partition: the tree builder had put its clk
root, a sg13g2_buf_16, 560 um from the pin, where release 3.1's root, an
inv_8, stood beside it. The view's clk pin took 0.086 pF where release
3.1's took 0.023 pF, the top's tree reached every copy 0.24 ns later, and
each buffer that drove the pin was slower.

Moving the root to the pin (R17) brought the pin back to 0.025 pF, but the
tree below it had been balanced from where the root stood, and the copies'
port registers then spread over 0.147 to 0.160 ns at the slow corner
instead of 0.061 ns. Seed 1 missed port skew on both sides of one copy
(+0.165 and -0.168 ns at 7.5 ns), which no delay at the pin can mend, so the
seeds were stopped there. R18 leaves the root where the tree builder put
it and drives it from a sg13g2_buf_8 beside each clock pin. The pins take
0.011 pF (``clk``) and 0.010 pF (``ring_clk``), the port registers spread
0.065 ns in the view (0.059 ns in release 3.1), and the top's buffers add
what the stage plans with (0.118 to 0.137 ns).

Seeds of R18
------------

Each seed was taken through the final stage on R18's partition and timed
by the flow and flat at both grades (``make top-seeds``, run G6; setup in
ns at 6.666 / 7.5 ns, port skew at 6.666 ns):

====  ========  ===============  ===============  =====  =========  ==========  ======================
Seed  Overflow  Top setup        Flat setup       Hold   Port skew  Stage skew  Verdict
====  ========  ===============  ===============  =====  =========  ==========  ======================
1     0, 0      1.195 / 2.004    0.406 / 1.215    0.081  0.113      0.106       every bar met
2     0, 0      1.227 / 2.036    0.406 / 1.215    0.083  0.137      0.107       port skew at 6.666 ns
3     0, 0      1.255 / 2.064    0.406 / 1.215    0.081  0.082      0.095       every bar met, released
4     0, 0      1.090 / 1.899    0.406 / 1.215    0.083  0.141      0.144       port skew at 6.666 ns
====  ========  ===============  ===============  =====  =========  ==========  ======================

Seeds 1 and 3 meet every bar at both grades, and seed 3 keeps the more
setup and the less skew, so it is released. Seed 2 misses by 4 ps at
``u_part2`` ``smp_data[13]``, at the fast corner. The stage judges the slow
corner alone, where the same copy reads 0.118 ns, and its best choice for
that copy, two sg13g2_buf_16, left +0.107 ns by its own estimate, since the
copy's pairs span 0.48 ns and the buffers come in steps of 0.10 to 0.13 ns.
Seed 4 misses by 8 ps at ``u_part3`` ``smp_first``, where the stage's own
estimate already read 0.144 ns. Both stay open items.

Sign-off
--------

``runs/signoff.csv`` was recorded on R18, and the release run of commit
``4463265`` rebuilt R18 byte for byte and gave SIGNOFF PASS at all four
configurations (Release 3.2 sign-off). Pairs are 7.5 / 6.666 ns:

===================================  ===================  ===================
Figure                               Release 3.1 (R14)    Release 3.2 (R18)
===================================  ===================  ===================
Partition setup, func                0.575 / 0.377        0.594 / 0.397
Top setup, func                      2.109 / 1.300        2.063 / 1.254
Flat setup, func (project's)         1.214 / 0.405        1.215 / 0.406
Hold, partition / top / flat         0.072 / 0.101 /      0.068 / 0.098 /
                                     0.101                0.098
Port skew (project's)                0.100                0.082
Partition power                      18.603 / 20.914 mW   18.603 / 20.913 mW
Top with partitions, power           82.89 / 93.16 mW     83.20 / 93.51 mW
===================================  ===================  ===================

The top's own power rose by 0.31 mW at 133.33 MHz, 0.29 mW of it in the
clock network. At seed 3 its tree reaches the registers about 0.3 ns later
than release 3.1's (reference arrival 2.14 to 2.37 ns at the slow corner
against 1.84 to 2.03 ns), and the partitions' clock pins about 0.3 ns
later with it. The cause was not traced. The top keeps 0.70 mW of its
83.9 mW. The partition view's ``rst_n`` arc grew from 3.41 to 3.94 ns, and
the top's bound from ``rst_n`` into the partitions keeps 2.43 ns (2.89 ns
in release 3.1).

Not run
-------

The fast grade's bench does not run ``saturation``. The seeds of R17 were
stopped after seed 1. The clock stage still judges the slow corner alone
and plans with fixed buffer delays, so seeds 2 and 4 stay open. The
partition's power after its clock stage (``make stage-power``) was not
estimated, since it needs an earlier sign-off run of the same flow, and
R18 was signed off itself.
