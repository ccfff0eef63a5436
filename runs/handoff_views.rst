Hand-off views read back
========================

``make handoff`` reads every view of both levels back once it has copied
them, with OpenSTA, OpenROAD and KLayout, and fails on any view that does
not read cleanly. The reading was run on 2026-12-23 on the views that were
already in the build folder, without rebuilding the layouts. Those files
are dated 05:09 to 05:11 UTC on 2026-12-23, the folder does not record the
commit that built them, and their ``sha256sums.txt`` files have the
SHA-256 sums ``2e45a6be..`` (partition) and ``e2d94eeb..`` (top). The
views will be rebuilt from the release commit, and ``make handoff`` reads
them again then. The command was::

    make handoff CPUS=12-14 THREADS=3 \
      -o build/stamps/handoff-xtc_partition -o build/stamps/handoff-sorrento_xtc

The two ``-o`` options keep make from remaking the views, whose layouts
were not in this build folder. Every file of both levels passed. Each
level's report is ``read_views.txt`` in its hand-off folder, and the
readers' logs are under ``build/handoff_read/LEVEL/scratch``.

Reading
-------

Each view is read in the tool that a chip team would use for it, and
every warning or error that a read prints counts as a fault of that view.
A session that stops before its verdict leaves its views without a result,
and the target fails on them too.

==================  ==============================================================
View                How it is read
==================  ==============================================================
``sha256sums.txt``  ``sha256sum --check`` in the hand-off folder.
GDS                 KLayout in batch mode (``$PYTHON_EXE``). The only top cell
                    must be the level, no cell under it may be empty unless the
                    kit's SRAM layout has it empty too, and the bounding box must
                    equal the LEF outline to the database unit. Layers are named
                    from the kit's layer table. At the top, ``xtc_partition``
                    must be placed four times.
LEF, Liberty        OpenROAD reads the technology and cell LEF, the level's LEF
                    and the three Liberty files, one corner each, into a wrapper
                    netlist that holds one instance of the level with its ports
                    wired straight through (``scripts/wrapper_netlist.py``, from
                    the ports of the hand-off netlist). The LEF pins and each
                    corner's Liberty pins must match the netlist's ports by name
                    and direction, every LEF pin must have a timing arc, and the
                    instance must link to both the LEF macro and the Liberty
                    cell. The level's func SDC is read at the wrapper's ports,
                    and each corner must return a setup and a hold path.
Netlist, SPEF       OpenSTA reads the netlist with the kit's Liberty of each
                    corner and the SRAMs' (the top also with the partition's
                    hand-off Liberty), links it, reads each corner's SPEF and
                    reports the annotation. A cell without a Liberty cell, an
                    unannotated driver that has a load or a partly annotated
                    driver fails.
SDC                 Each mode's file of each corner must be plain SDC: SDC
                    commands and object queries only, and no ``source``, Tcl
                    variable, expression, path outside the folder or file
                    that is not in it. OpenSTA then reads it alone against
                    the linked netlist with the corner's SPEF and Liberty, as
                    a chip team would. ``check_setup -verbose`` is recorded
                    but not judged. The worst slack of each kind of check is
                    compared with the sign-off's (Stand-alone constraints,
                    below).
==================  ==============================================================

The reader's own warnings on pins that the LEF and a Liberty file do not
share (ORD-2001, ORD-2002) are recorded as notes. They come with whichever
of the two is read second, so the comparison with the netlist's ports
decides which view is wrong.

Results
-------

=================================  ===================  ===================
Reading                            ``xtc_partition``    ``sorrento_xtc``
=================================  ===================  ===================
GDS cells under the top cell       270                  316
GDS instances in the top cell      244,610              207,072
GDS instances in all               888,732              3,762,000
GDS layers                         33                   34
GDS bounding box = LEF SIZE (um)   1035.2 by 933.66     3352.32 by 1995.84
LEF signal pins, supplies          167, VDD and VSS     273, VDD and VSS
Liberty pins, arc sets per corner  167, 341             273, 554
LEF pins without a timing arc      0                    0
Netlist cells, nets                57,867, 22,547       113,419, 6,328
Unlinked cells                     0                    0
Nets with a driver                 22,547               6,328
Annotated at each corner           22,525               6,301
Drivers without a load             22                   27
Partly annotated                   0                    0
SDC errors and warnings, per mode  0                    0
=================================  ===================  ===================

The top's GDS has the partition's layers and Recog.diode (99/31). No
layer lies outside the kit's layer table. Both levels hold the same four
empty SRAM cells, ``RM_IHPSG13_1P_BITKIT_16x2_CORNER``, ``_EDGE_TB``,
``_LE_con_corner`` and ``_LE_con_edge_lr``, which are empty in the kit's
SRAM layouts as well.

The three SPEF files of a level are one extraction under three names
(Sorrento-XTC integration notes, Hand-off files), so the annotation figures
repeat at each corner. The drivers without a load have no wire, so the
extraction writes no net for them. They are the following.

* Partition: bits 39 to 47 of ``A_DOUT`` of both bank SRAMs (18), whose
  words are 39 bits wide, and bits 12 to 15 of the coefficient SRAM (4),
  whose coefficients are 12 bits wide. The RTL leaves these bits unread,
  and synthesis dropped their read registers.
* Top: ``nbr_out_lo`` of ``u_part0`` and ``nbr_out_hi`` of ``u_part3`` (24),
  the ends of the neighbour chain, and ``cln_first`` of ``u_part0``,
  ``u_part1`` and ``u_part3`` (3). Only the ``cln_first`` of ``u_part2`` is
  read.

``check_setup`` reported the following at both levels and every corner,
and none of it was judged.

* ``rst_n`` and ``ring_rst_n`` have no input delay, because only a
  ``set_max_delay`` bounds them.
* At the top, the eight reset pins of the partitions are unconstrained
  endpoints in both modes, as ``flow/settings.tcl`` records.
* In shift, ``test_mode`` takes the ring reset synchroniser out of the
  path, so ``ring_rst_n`` reaches ``u_staging_reset.delay1`` directly.
  ``check_setup`` counts that flop's D pin as unconstrained, although
  ``report_checks`` times it against the 5 ns ``set_max_delay`` of the reset
  ports (3.87 ns of slack at the partition, slow corner, no parasitics).

Timing of the models
--------------------

The wrapper's clocks are propagated from its ports. With ideal clocks the
timer takes the model's clock tree path out of its arcs, which gave a
clock-to-output time of -0.221 ns at the fast corner. The wrapper reads
the level's ``func`` file of the slow corner, whose port delays hold the
slow clock arrival, at every corner. Worst slack at the wrapper, in ns:

=================  ======  ============================  ============================
Level              Corner  Setup                         Hold
=================  ======  ============================  ============================
``xtc_partition``  slow    0.519 at ``smp_data[17]``     0.355 at ``ring_in_data[4]``
``xtc_partition``  typ     0.643 at ``smp_data[17]``     -0.077 at ``rb_data[15]``
``xtc_partition``  fast    0.706 at ``smp_data[17]``     -0.365 at ``rb_data[15]``
``sorrento_xtc``   slow    1.151 at ``corr_valid``       0.373 at ``ring_in_data[6]``
``sorrento_xtc``   typ     1.162 at ``corr_valid``       -0.444 at ``det_data[110]``
``sorrento_xtc``   fast    1.165 at ``corr_valid``       -0.944 at ``det_data[110]``
=================  ======  ============================  ============================

These are readings of the models and not sign-off figures. At the typical
and fast corners the file still adds the slow clock arrival to every port
delay, while the models' arcs carry the shorter tree of their own corner,
so the outputs' hold looks short there.

Time
----

The reading on the release layout took these times in its sessions, on
cores 8 to 11, and the rest is tool start-up. ``make handoff`` took 71 s
of wall time in all, with the writing of the twelve SDC files.

=================================  ===================  ===================
Session                            ``xtc_partition``    ``sorrento_xtc``
=================================  ===================  ===================
GDS                                1.0 s                3.1 s
LEF, Liberty and wrapper timing    0.3 s                0.3 s
Netlist and three SPEF files       8.1 s                4.2 s
SDC, six sessions                  4.7 to 5.9 s each    2.7 to 2.9 s each
=================================  ===================  ===================

Bad input
---------

``make handoff-read-bad-input`` copies the partition's views into a scratch
folder with the slow SPEF cut to half its size and the LEF pin ``scan_en``
renamed ``scan_enable``, reads them in the same way and expects exactly the
LEF, the slow SPEF and the checksums to fail. It passed in 16 s::

    fault in xtc_partition.lef: pin scan_enable is no port of the netlist
    fault in xtc_partition.lef: no pin for the netlist's port scan_en
    fault in xtc_partition.slow.spef: Error: 1670 ... xtc_partition.slow.spef line 588528, syntax error
    xtc_partition.slow.spef: 22547 nets with a driver (81 of them ports), 14809 annotated, 22 without a load, 1 partly annotated
    FAIL xtc_partition: 9 of 12 files read without fault, 14 s of reading

The slow SPEF had 7,718 faults, namely the syntax error, 7,716 drivers
with loads but no parasitics and one partly annotated driver. The three
Liberty files, the other two SPEF files, the netlist, the GDS and both SDC
files still passed. While the script was written, a session that
stopped on an error left the SPEF files without a result, and the target
failed on them as intended.

Not checked
-----------

The views were read around a single instance of each level, not in a
chip. The wrapper's slack is not judged. The GDS was not compared with the
DEF or the netlist cell by cell, and the LEF pin shapes were not compared
with the GDS pin shapes.

Release 1.0
-----------

``make handoff`` in the clean checkout of the release commit ``77d5688``
(Release 1.0 sign-off) built both folders from that commit's layouts and
read every view back in 30 s: ``xtc_partition`` 12 of 12 files without
fault (13 s of reading) and ``sorrento_xtc`` 12 of 12 (11 s). Each
corner's SPEF is now the sign-off's own extraction of that corner, so the
three files of a level differ.

Stand-alone constraints
-----------------------

The committed constraints give the port budgets against the mean clock
arrival through the sign-off command's SDC procedures, which resolve to a
``-reference_pin`` on a register clock pin once the tree is built, and the
``func`` mode needed ``hold_test_inputs`` from the sign-off configuration.
The hand-off files were copies of them, so a chip team could not read them
without the sign-off command. ``scripts/handoff_sdc.tcl`` now reads the
committed constraints as the sign-off does, in OpenROAD on the routed
netlist with one corner's SPEF and Liberty and the macros' LEF, and writes
``LEVEL.MODE.CORNER.sdc`` with each port delay counted from the clock edge.
OpenSTA takes the late arrival at the reference pin for a ``-max`` delay
and the early one for a ``-min`` delay, with the 5% derates, for outputs as
for inputs and without pessimism removal, so the writer adds that arrival
to input delays and subtracts it from output delays. The arrival changes by
more than a factor of two from the fast to the slow corner, hence one file
for each corner. The LEF is read because the procedures leave the SRAMs
and the partitions out of the mean by their LEF class. Written in OpenSTA
alone, without the LEF, the mean took in the SRAMs' and the partitions'
clock pins and chose other reference pins, whose arrivals at the top's
slow corner lay up to 12 ps from the sign-off's.

The sign-off's figures came from its own session, run on the release
layout of ``77d5688`` in the build folder::

    signoff run signoff/xtc_partition.toml -j 4 --only slack --out build/signoff/xtc_partition
    signoff run signoff/sorrento_xtc.toml -j 4 --only slack --out build/signoff/sorrento_xtc
    make handoff CPUS=8-11 THREADS=4 -j 4 -o build/partition/1_floorplan.key ...

The ``-o`` options name every stage key of both levels, the two synthesis
stamps, the top's SPEF files and both GDS files, for the reason given
under Not met below. Both sign-off runs passed their slack check (39 and
45 items). Every input that the two reports list (DEF files, committed
mode constraints, design descriptions and the partition's final views)
has the SHA-256 sum that the reports give, and the hand-off SPEF files are
the sign-off's own extractions, apart from the date line.

Worst setup is the lower of the sign-off items ``setup`` (register
endpoints, with the ``set_max_delay`` bounds) and ``output_setup``, and
worst hold the lower of ``hold`` and ``output_hold``, for each mode and
corner. Recovery and removal are compared on their own. A missing report,
item or read-back figure, an item that does not parse or a file that did
not read cleanly fails the comparison. Slack in ns, and the difference of
the read-back from the sign-off in ps:

=================  ======  ======  =========  ==========  ======  =========  ==========  ======
Level              Mode    Corner  Setup      Read back   ps      Hold       Read back   ps
=================  ======  ======  =========  ==========  ======  =========  ==========  ======
``xtc_partition``  func    slow    0.45035    0.45035     +0.00   0.36745    0.36745     +0.00
``xtc_partition``  func    typ     0.99936    0.99936     +0.00   0.20644    0.20644     -0.00
``xtc_partition``  func    fast    1.27100    1.27095     -0.05   0.10134    0.10134     -0.00
``xtc_partition``  shift   slow    3.16420    3.16419     -0.01   0.36748    0.36748     -0.00
``xtc_partition``  shift   typ     3.89050    3.89046     -0.04   0.20644    0.20644     -0.00
``xtc_partition``  shift   fast    4.29960    4.29956     -0.04   0.10134    0.10134     -0.00
``sorrento_xtc``   func    slow    1.13770    1.13771     +0.01   0.37701    0.37701     -0.00
``sorrento_xtc``   func    typ     1.92390    1.92386     -0.04   0.20473    0.20473     +0.00
``sorrento_xtc``   func    fast    2.36190    2.36191     +0.01   0.10372    0.10372     -0.00
``sorrento_xtc``   shift   slow    2.47400    2.47400     +0.00   0.37703    0.37703     +0.00
``sorrento_xtc``   shift   typ     4.52270    4.52268     -0.02   0.20473    0.20473     +0.00
``sorrento_xtc``   shift   fast    5.68480    5.68475     -0.05   0.10372    0.10372     -0.00
=================  ======  ======  =========  ==========  ======  =========  ==========  ======

The worst setup is a register path and the worst hold a register path in
every row, so the output items never set a figure here, although they were
compared within each pair. Recovery agreed within 0.05 ps everywhere, and
removal within 0.01 ps in ``func``. Neither level has a removal path in
``shift``, where ``test_mode`` takes the reset synchronisers out and the
reset ports carry a false path for hold, and neither the sign-off nor the
read-back reports one. The sign-off prints its items to five significant
digits, so above 10 ns (the output paths of ``shift`` at the top) its
figures are exact only to 1 ps. The comparison of each level stands in
``sdc_slack.txt`` beside its views.

``make handoff-sdc-bad-input`` links the partition's views into a scratch
folder and adds ``source`` lines to three SDC files: ``/opt/signoff/sdc.tcl``
in ``func.slow``, ``../xtc_partition.shift.sdc`` in ``shift.typ`` and
``xtc_partition.common.sdc``, a file that is not in the folder, in
``shift.fast``. It passed in 26 s::

    fault in xtc_partition.func.slow.sdc: line 2 sources a file: source /opt/signoff/sdc.tcl
    fault in xtc_partition.func.slow.sdc: line 2 names a path outside the hand-off folder: /opt/signoff/sdc.tcl
    fault in xtc_partition.shift.typ.sdc: line 2 names a path outside the hand-off folder: ../xtc_partition.shift.sdc
    fault in xtc_partition.shift.fast.sdc: line 2 names a file that is not in the hand-off folder: xtc_partition.common.sdc
    FAIL xtc_partition: 12 of 17 files read without fault, 24 s of reading

None of the three files was read, their modes and corners failed the slack
comparison, and the other three SDC files and every other view passed.
``make handoff-read-bad-input`` still passes, and its cut slow SPEF now
also fails the comparison at the slow corner (hold -0.278 ns against the
sign-off's 0.367 ns in ``shift``).

Not met
~~~~~~~

The stage keys of the layout hash ``THREADS`` with the tool version, and
the build folder was made with ``THREADS=8``. A first ``make handoff``
with ``THREADS=4`` therefore began the partition's and the top's layout
again and was stopped in the partition's detailed route, whose routed
result it had not yet replaced. The partition's stages up to global route
were rebuilt with ``THREADS=8`` and gave the same abstract, placement and
tree files as with four threads. The top's stages up to detailed placement
had run again with four threads. The partition's synthesis folder was
emptied by a slip during that repair, and synthesis was run again and gave
the netlist and constraints that the floorplan key holds. A later run
merged the partition's GDS again, extracted its SPEF files again (still
equal to the sign-off's) and, before it stopped, deleted the partition's
final Liberty views, which were rebuilt with the SHA-256 sums that the
top's sign-off report lists. The logs of all these stages are the new
runs', and the partition's detailed route log is the stopped run's. Every
stage key again holds its ``THREADS=8`` digest, and the ``-o`` options
above kept the later runs from the routed stages.

Not checked
~~~~~~~~~~~

* The plain-SDC check reads the text line by line against a list of SDC
  commands and object queries. Besides the ``source`` lines of the bad
  input, it was seen to fail on a variable, ``expr``, ``exec`` and
  ``read_sdc`` in one session outside make, which no make target repeats.
* Only the worst slack of each kind of check is compared, not each path.
  Pulse width and minimum period are not compared.
* The comparison trusts a sign-off report whose listed inputs match. The
  reports list the mode files but not the common constraints file that
  each of them sources, so a change to that file alone is not seen as a
  stale report.
* The writer refuses a port delay against a falling clock edge and a clock
  source latency, and the read-back takes one clock per reference pin.
  None of these occurs in the committed constraints.

Release 1.1
-----------

The first ``make handoff`` on the layout with spare cells failed the
partition's three SPEF files with 216 faults each, such as::

    fault in xtc_partition.slow.spef: spare_active_0/Y has no parasitics, though it drives -1 loads

A spare's output is open, so the reading found no net, or a net without a
pin, behind it and counted -1 loads. Such a driver now counts with the
drivers without a load, which pass and are listed, and a driver on more
than one net fails. ``make handoff-read-bad-input`` and ``make
handoff-sdc-bad-input`` still failed their bad views as expected. From a
clean clone of the release commit ``66eceb2``, ``make handoff`` then read
17 of 17 files of each level without fault, and the stand-alone
constraints agreed with the sign-off within 0.05 ps at all 12 modes and
corners (Release 1.1 sign-off).

Release 1.2
-----------

The release run of release 1.2 (Release 1.2 sign-off) wrote the hand-off
views of commit ``80e2890`` with ``make handoff`` in 3.1 minutes, and read
every view back without fault. The constraints, read back alone, give the
sign-off's worst setup and hold slack within 0.05 ps at every level, mode
and corner (``sdc_slack.txt`` of each level, in ns). Setup here is
setup and output setup alone; recovery and removal are compared in the same
files, and agree within 0.05 ps as well.

=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====
Level              Mode   Corner  Setup       Read back   ps     Hold        Read back   ps
=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====
``xtc_partition``  func   slow    0.52420     0.52420     +0.00  0.38220     0.38220     +0.00
``xtc_partition``  func   typ     1.00350     1.00346     -0.04  0.21158     0.21158     +0.00
``xtc_partition``  func   fast    1.27420     1.27416     -0.04  0.08603     0.08603     +0.00
``xtc_partition``  shift  slow    0.65225     0.65225     +0.00  0.38220     0.38220     +0.00
``xtc_partition``  shift  typ     2.36080     2.36082     +0.02  0.21158     0.21158     +0.00
``xtc_partition``  shift  fast    3.33970     3.33971     +0.01  0.08603     0.08603     +0.00
``sorrento_xtc``   func   slow    1.23660     1.23662     +0.02  0.21501     0.21501     +0.00
``sorrento_xtc``   func   typ     2.00140     2.00140     +0.00  0.13392     0.13392     +0.00
``sorrento_xtc``   func   fast    2.41160     2.41165     +0.05  0.07938     0.07938     +0.00
``sorrento_xtc``   shift  slow    1.71480     1.71476     -0.04  0.21501     0.21501     +0.00
``sorrento_xtc``   shift  typ     3.97340     3.97337     -0.03  0.13392     0.13392     +0.00
``sorrento_xtc``   shift  fast    5.28550     5.28555     +0.05  0.07938     0.07938     +0.00
=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====

Release 1.3
-----------

The release run of release 1.3 (Release 1.3 sign-off) wrote the hand-off
views of commit ``d8c0d14`` with ``make handoff`` in 3.5 minutes, and read
every view back without fault. The constraints, read back alone, give the
sign-off's worst setup and hold slack within 0.05 ps at every level, mode
and corner (``sdc_slack.txt`` of each level, in ns). Setup here is
setup and output setup alone; recovery and removal are compared in the same
files, and agree within 0.05 ps as well.

=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====
Level              Mode   Corner  Setup       Read back   ps     Hold        Read back   ps
=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====
``xtc_partition``  func   slow    0.51172     0.51172     +0.00  0.34246     0.34246     -0.00
``xtc_partition``  func   typ     0.98599     0.98599     +0.00  0.20031     0.20031     -0.00
``xtc_partition``  func   fast    1.25400     1.25395     -0.05  0.07668     0.07668     +0.00
``xtc_partition``  shift  slow    0.83740     0.83740     -0.00  0.34246     0.34246     -0.00
``xtc_partition``  shift  typ     2.46980     2.46981     +0.00  0.20031     0.20031     -0.00
``xtc_partition``  shift  fast    3.40380     3.40385     +0.05  0.07668     0.07668     +0.00
``sorrento_xtc``   func   slow    1.46650     1.46653     +0.03  0.17447     0.17447     -0.00
``sorrento_xtc``   func   typ     2.09880     2.09876     -0.04  0.13548     0.13548     -0.00
``sorrento_xtc``   func   fast    2.44250     2.44247     -0.03  0.08703     0.08703     +0.00
``sorrento_xtc``   shift  slow    2.26400     2.26404     +0.04  0.17447     0.17447     -0.00
``sorrento_xtc``   shift  typ     4.32420     4.32416     -0.04  0.13548     0.13548     -0.00
``sorrento_xtc``   shift  fast    5.51320     5.51323     +0.03  0.08703     0.08703     +0.00
=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====

Release 1.4
-----------

The release run of release 1.4 (Release 1.4 sign-off) wrote the hand-off
views of commit ``5ea3dcd`` with ``make handoff`` in 4 minutes, in three
folders: the partition, release 1.3's top rebuilt from main, and the
changed top (``sorrento_xtc_eco1``, views named ``sorrento_xtc``). Every
view of all three read back without fault. ``release-1.3-check`` found all
30 views of the first two equal to release 1.3's release run
(``runs/handoff_1.3_sums.txt``), 24 of them byte for byte and the GDS and
SPEF files once their write dates are left out, and the changed top's LEF
byte for byte equal to release 1.3's top. The changed top's constraints,
read back alone, agree with its own sign-off within 0.05 ps:

=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====
Level              Mode   Corner  Setup       Read back   ps     Hold        Read back   ps
=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====
changed top        func   slow    1.46650     1.46653     +0.03  0.17447     0.17447     -0.00
changed top        func   typ     2.09880     2.09876     -0.04  0.13548     0.13548     -0.00
changed top        func   fast    2.44250     2.44247     -0.03  0.08703     0.08703     +0.00
changed top        shift  slow    2.26400     2.26404     +0.04  0.17447     0.17447     -0.00
changed top        shift  typ     4.32420     4.32416     -0.04  0.13548     0.13548     -0.00
changed top        shift  fast    5.51320     5.51323     +0.03  0.08703     0.08703     +0.00
=================  =====  ======  ==========  ==========  =====  ==========  ==========  =====

The sign-off report that the reading compares with is named by its
configuration (``SIGNOFF_NAME``), since the changed top's configuration
differs from its level's name.

