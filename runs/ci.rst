CI from a clean checkout
========================

``make ci`` was run on 2026-12-22 through the CI entry script in a fresh
clone of commit ``3e7c21e``, with the flow changes named in Placement of
both levels at NUM_LAGS = 6, an empty build folder and an empty home
folder. CI runs, in this order:

1. the model's unit tests and the check that the bench cases match the
   model,
2. synthesis of the partition, its layout through detailed placement and
   its four views, then synthesis of the top against those views,
3. the equivalence check of the partition's netlist after global
   placement,
4. the top's layout through detailed placement, the floorplan checks of
   both levels, and placed timing in func and shift,
5. the early sign-off checks of both levels' DEFs after global placement,
6. the sign-off checks lock, design, bench and mutants of both levels.

Results
-------

=========================  =============  ================
Steps                      Wall time      Result
=========================  =============  ================
1 to 5                     about 60 s     pass
6, partition               about 110 s    mutants fail
6, top                     about 215 s    mutants fail
All, from an empty build   about 6.5 min  fails at mutants
=========================  =============  ================

Every step up to the sign-off runs passed. The mutant check failed at both
levels, the partition's bench catching 25 of 30 mutants (83.3%) and the
top's 23 of 30 (76.7%), where 85% is the bar. These are the bench's
figures, not the flow's. Make stops at the first failure, so the top's run
was timed by a second call with ``make -k ci``, which redid nothing but
the two sign-off runs.

Stages go by content
--------------------

Each stage has a stamp or key, a digest of the contents of its inputs and
of the tool versions, which changes only when they do. In the clone:

* with the date of every source file set anew, a second call ran no stage
  (the floorplan checks, which are cheap, always run),
* a changed line in the timing script redid only the four timing runs, and
  a changed line in a model test only the model's tests and the case check.

Release 1.3
-----------

``.ci/run`` ran on 2026-12-24 from a clean clone of commit ``e2078eb``
(main, release 1.3 and its documents) with an empty ``build/`` and an
empty ``HOME``, and passed in 544 s. ``make ci THREADS=6 CPUS=8-13`` had
passed before on a clean clone of ``376100f``, which holds the same RTL
and flow as the release commit ``d8c0d14``: the equivalence check gave
EQUIVALENT for the partition's netlist with its new clock gates, and the
floorplan check passed the frozen outline at 51.0% utilization. That
check's new rule was seen to fail once each on a frozen height of 940 um
and on a target of 49%.

Release 1.4
-----------

CI now also applies the patches of release 1.4 (``make eco-sources``,
which runs the patched model's 88 tests and writes the patched cases),
runs the hand-made mutants of the change (``make eco-mutants``, all seven
caught) and the sign-off command's lock, design, bench, coverage and
mutant checks on ``signoff/sorrento_xtc_eco1.toml``. ``.ci/run`` ran on
2026-12-24 from a clean clone of the release commit ``5ea3dcd`` with an
empty ``build/`` and an empty ``HOME``, on seven pinned cores
(``CPUS=8-14 THREADS=7``, beside the release run), and passed in 17.6
minutes. The changed configuration's checks took 5.5 minutes of it
(mutants 283 s, 28 of 30 and 14 of 20). ``make eco-sources`` was seen to
fail on an RTL patch that no longer applied, and stopped make there.
``.ci/run`` passed again from a clean clone of ``cc72d75`` (main, release
1.4 with its documents) with an empty ``build/`` and ``HOME`` and the
default eight cores, in 14.5 minutes.

Failures
--------

Each step was made to fail once in the clone: synthesis, the layout and the
equivalence check each with its tool missing from the path, the unit tests
with their folder empty (the runner itself passes when it finds no test,
so CI also requires its count of tests), and the case check with a changed
case file. Each stopped CI with an error. A missing input of a stage stops
the digest itself.

Release 2.0
-----------

CI drops the patches of release 1.4, checks the fast grade's cases and
design descriptions beside the standard ones (``make case-check``, ``make
grade-designs``), takes the partition through global placement and the
early checks at the fast grade's constraints, and runs the sign-off
command's lock, design and bench checks on the two fast configurations
beside the standard ones' lock, design, bench, mutant and coverage checks.
``.ci/run`` ran from clean clones with an empty ``HOME``: on commit
``04211cf`` on cores 8 to 14 in 10.9 minutes, and on ``25ad1b9`` (main
with the release 2.0 documents) on cores 0 to 7 in 10.5 minutes. Both
passed. An earlier clone failed at the fast partition's design check,
which allows at most 12 runs of a bench, when the fast descriptions listed
32; they now list twelve.

Release 2.1
-----------

CI also applies release 2.1's patches (``make eco-sources``: the model's
tests, both grades' cases from the patched generator and the four design
descriptions of the change) and runs the sign-off command's lock, design
and bench checks on all four configurations of the change. ``.ci/run`` ran
from a clean clone of commit ``8e0fa4c`` with an empty ``HOME`` on cores 8
to 14, beside the release run on cores 0 to 7, and passed in 13.4 minutes,
and from a clean clone of ``2b144ff`` (main with the release 2.1 record) on
cores 0 to 7 in 13.9 minutes.
An earlier clone of ``59188c2`` stopped at the design check of
``xtc_partition_eco2``, whose design description did not exist, because the
change's sign-off stamps did not wait for the patched sources; they now do.

Release 3.0
-----------

Release 2.1's patches and the four configurations of its change have left
main, so CI runs the sign-off command's lock, design, bench, mutant and
coverage checks on the two standard configurations and its lock, design
and bench checks on the two fast ones, on main's own RTL, cases and bench.
``.ci/run`` ran from a clean clone of commit ``dc88360`` (the release's
layout and documents) with an empty ``HOME`` on cores 0 to 7, beside the
release run on cores 8 to 14, and passed in 11.2 minutes, and from a
clean clone of ``2e8de54`` (main with the release 3.0 record) on cores 0
to 7 in 11.0 minutes.

Release 3.1 changes the layout scripts that CI runs through detailed
placement (the kept reset trees, the input port buffers and the padded lag
selects) and no RTL. ``.ci/run`` ran from a clean clone of commit
``7e79ae7`` (main with the release 3.1 record and documents) with an
empty ``HOME`` and passed in 11.0 minutes (662 s).

Release 3.2 changes the RTL, the model and the cases (the 8-bit residual
and the new part of ``saturation``), which CI checks with the rest.
``.ci/run`` ran from a clean clone of the release commit ``4463265`` with
an empty ``HOME`` on cores 8 to 14 (``CPUS=8-14 THREADS=7``), beside the
release run on cores 0 to 7, and passed in 9.4 minutes (565 s). It
passed again from a clean clone of ``792b4f7`` (main with the release 3.2
record and documents) with an empty ``HOME`` and the default eight cores,
in 9.4 minutes (562 s).

Not checked
-----------

CI does not judge placed slack against a floor, and runs no clock tree or
routing. The lock check found no locked copy beside the clone and was not
applicable there. In the project's own folder it passes.
