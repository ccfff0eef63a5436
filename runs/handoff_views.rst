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
SDC                 OpenSTA reads each mode's file against the linked netlist at
                    the slow corner, func with ``hold_test_inputs`` set to 1 as
                    the integration notes tell. ``check_setup -verbose`` is
                    recorded but not judged.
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

Both levels' SDC files source the sign-off command's SDC procedures from
its installation, outside the hand-off folder, as the integration notes
say. A chip team must have that file to read them. ``check_setup``
reported the following at both levels, and none of it was judged.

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
clock-to-output time of -0.221 ns at the fast corner. Worst slack at the
wrapper, in ns, with the func SDC of the level:

=================  ======  ============================  ============================
Level              Corner  Setup                         Hold
=================  ======  ============================  ============================
``xtc_partition``  slow    -0.258 at ``nbr_out_hi[8]``   -0.406 at ``smp_data[18]``
``xtc_partition``  typ     0.484 at ``nbr_out_hi[8]``    -0.321 at ``smp_data[18]``
``xtc_partition``  fast    0.916 at ``nbr_out_hi[8]``    -0.274 at ``smp_data[18]``
``sorrento_xtc``   slow    -0.219 at ``scan_out[3]``     -1.687 at ``scan_en``
``sorrento_xtc``   typ     1.954 at ``scan_out[3]``      -1.082 at ``scan_en``
``sorrento_xtc``   fast    2.907 at ``det_data[46]``     -0.755 at ``corr_data[67]``
=================  ======  ============================  ============================

These are readings of the models and not sign-off figures. Each SDC places
its port budgets at the mean clock arrival of the level's own registers,
which the wrapper cannot reach inside a model, so at the wrapper they
count from the clock edge at the port. The models' arcs carry the level's
clock tree, whose latency for a rising ``clk`` at zero input slew is 0.71
to 0.86 ns in the partition's slow model and 2.04 to 2.33 ns in the top's.
The outputs therefore look late and the inputs' hold short by about that
latency.

Time
----

Both levels were read in 33 s of wall time on three cores. The sessions
themselves took these times, and the rest is tool start-up.

=================================  ===================  ===================
Session                            ``xtc_partition``    ``sorrento_xtc``
=================================  ===================  ===================
GDS                                1.3 s                3.3 s
LEF, Liberty and wrapper timing    0.3 s                0.4 s
Netlist and three SPEF files       10.8 s               5.1 s
SDC, func and shift                2.2 s and 2.0 s      1.9 s and 2.4 s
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
