Equivalence of the partition after global placement
===================================================

The netlist that CI takes from the partition's layout after global
placement, with its scan flops swapped in and both chains stitched, was
proved equal to the partition's RTL on 2026-12-22 (``make equivalence``,
RTL digest ``ffb36e8d0b16``). The check holds ``scan_en`` at 0, leaves the
scan outputs out of both designs and names both clocks. The run took 13 s
of wall time on 8 threads.

Cause and fix
-------------

A first job, tried on the synthesised netlist, compared the registers one
to one from the first cycle. It ended without an answer, because synthesis
drops registers that are constant or unread after reset (34 bits in the
partition), so some registers of the RTL had no partner. The job now
compares the two designs after four cycles in which both resets are held,
with the registers free. Every flip-flop has an asynchronous reset, so the
comparison from reset covers every state that the design reaches in use.

=======================  ============================  ===================
Job                      Result                        Compare points
=======================  ============================  ===================
One to one               no answer, unmatched          not reached
                         registers
After both resets        equal                         691 of 691
=======================  ============================  ===================

At NUM_LAGS = 6
---------------

The same check ran again on 2026-12-22 on the partition's netlist after
global placement at ``NUM_LAGS`` = 6 (commit ``3e7c21e``, RTL digest
``8ce7171efe00``), with all 2913 flops swapped for scan flops and both
chains stitched. The two designs were found equal, in about 20 s from the
writing of the job to the verdict.

Not checked
-----------

With two clocks the check leaves glitches on clocks and resets, and the
crossings between the clocks, to the sign-off crossing check. Scan shift is
not compared.
