Top global route without overflow
=================================

The top of commit ``c97566b`` was detail-routed from a global route that
ended with 319 tracks of overflow after its first pass and 361 after
repair. 294 of them lay at the mouth of c01 by the west strip (x 58 to
115 um, y 994 to 1037 um), all of them horizontal, and 67 at the north
end of c23, vertical. The router also fell back to off-track wires on the
upper layers (GRT-9013) before it got that far.

.. image:: ../doc/images/sorrento_xtc_congestion_c97566b.png
   :width: 600

Overflowing gcell edges of ``c97566b`` after repair (yellow up to 4
tracks, orange up to 8, red above; drawn by scripts/congestion_map.py).

Nets across the mouth
---------------------

The bus plan has c01 carry 73 tracks at its busiest: exchange 0-1 (24),
the cleaned output of ``u_part0`` (34), the ring from ``u_part0`` to
``u_part1`` (9) and the trees (6). The global route guides were cut at x =
76 um, across c01's height, and each net was traced through its repeaters
to its ends.

=======================================  ============  =============
Nets crossing the mouth                  ``c97566b``   now
=======================================  ============  =============
Inputs to ``u_part0`` and ``u_part1``    50            7
Cleaned output of ``u_part0``            33            33
Exchange 0-1                             29            25
Ring ``u_part0`` to ``u_part1``          16            9
Ring into ``u_part0``                    12            0
Sample controls from the framing logic   14            13
Scan links and top control               23            16
Clock trees                              8             5
Scan enable, test mode, resets           7             2
``corr_valid``                           4             3
All                                      196           113
=======================================  ============  =============

Causes
------

Block diodes. The partition's abstract has no antenna areas, so the
global route stage puts a diode beside each partition input. It was placed
on the partition's edge, where it belonged to no strip, and the legaliser
keeps non-members out of a strip. 135 diodes of ``u_part0`` and
``u_part1`` ended in c01, up to 937 um from their pins, and pulled their
nets along: half of the sample inputs and the ring crossed the mouth
twice. The diode now stands just outside the edge that its pin lies on and
joins the strip there. Every input diode lies within 11 um of its pin.

Ring into ``u_part0``. The ring node stands in the middle of the top
region, so the repair chains of the ring into ``u_part0`` ran through c01,
against the plan. Each bit now passes two fixed buffers at the ends of the
north strip.

Grid vias. The grid joins Metal1 to the TopMetal1 pairs of the strips and
channels with a via stack at every rail, as wide as the strap. Those
stacks took five Metal2 and five Metal4 tracks under each strap along the
whole of c23, c12 and the strips. One cut column per stack leaves them
free. The top's static drop rose from 0.088% to 0.38% of VDD (1% share) in
the release sign-off.

Shares held back. The top keeps 0.1 of Metal2, Metal4 and TopMetal1 and
0.15 of Metal3 back (0.5, 0.15, 0.15 and 0.35 before). The mouth of c01
is short of east-west tracks, most of them Metal3, and the north end of
c23 of north-south ones. Its cells stand sparsely along the channels, and its
detailed route takes under a minute.

Steps
-----

Each step was judged at global route, first pass and after repair.

===============================================  ==============  =====================
Layout                                           Overflow        Tightest area
===============================================  ==============  =====================
``c97566b``                                      319 / 361       c01 mouth, 118%
Diodes beside their pins (old shares, first      484 / -         c23 north end
pass only)
and the new shares                               10 / 5          c23, 93%
and the ring by the north strip                  72 / 10         south strip, 106%
and one via column (commit ``ca2acc0``)          0 / 0           c23, 103%
and the strobes off the notch edge               0 / 0           c23, 96%
on the partition of the timing agreement, with   140 / 38        c01 mouth, c23, 96%
the top's 0.5 ns setup margin
and shares of 0.1 on Metal2, Metal4 and          0 / 0           c23
TopMetal1, 0.15 on Metal3 (``12af806``)
and the ring chain's new head (R6, ``79ad087``)  0 / 0           c23
===============================================  ==============  =====================

The router's outcome moves by 10 to 70 tracks from one placement to the
next near capacity. On the placement of the one-column layout, 0.35 on
Metal3, 0.25 on Metal1 with 0.15 on Metal3, or 0.25 on Metal2 left 8, 19
and 20 tracks in the first pass (7, 2 and 16 after repair), at the c01
mouth, c23 and the south strip under ``u_part3``. The zero is therefore the
layout's, and a later change to either level must be judged again at
global route.

The map of the layout that was signed off is doc/images/sorrento_xtc_congestion.png
(``make congestion-map``), which shows no overflowing edge.
