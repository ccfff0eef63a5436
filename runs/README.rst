Runs
====

This folder holds the records of the runs that decided something about
the design or the flow, and the table of all runs below. Every run is at
the slow corner (1.08 V, 125 C) and on 8 threads. Results themselves stay
under ``build/``.

In the table, WNS, TNS and hold are the setup and hold figures of the
flow's own report at the stage reached, with ideal clocks and the
functional constraints with ``scan_en`` and ``test_mode`` free. Synthesis
rows give the slack of the synthesis estimate instead. Overflow is that of
global placement, and area is the outline's (the cell area for synthesis).
Utilization counts cells and macros against the outline. Routed rows give
the final stage's figures on extracted parasitics, the slow corner's setup
and the fast corner's hold, the global route's overflow after its first
route and after repair, and the router's violations (with the strobe
pins' outline markers in brackets).

====  ==========  ==============  =================  ===============  =========  =========  =========  ========  ===  ============  ===========
Run   Date        Commit or RTL   Level              Stage reached    WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC  Area (um2)    Utilization
====  ==========  ==============  =================  ===============  =========  =========  =========  ========  ===  ============  ===========
S1    2026-12-22  ffb36e8d0b16    ``xtc_partition``  synthesis        +0.02      n/a        n/a        n/a       n/a  256,691       n/a
S1    2026-12-22  ffb36e8d0b16    ``sorrento_xtc``   synthesis        +1.45      n/a        n/a        n/a       n/a  86,203        n/a
P1    2026-12-22  ``7449c93``     ``xtc_partition``  detailed         0.901      0          -0.270     n/a       n/a  901,079       53.3%
                                                     placement
S2    2026-12-22  8ce7171efe00    ``xtc_partition``  synthesis        +0.01      n/a        n/a        n/a       n/a  283,333       n/a
S2    2026-12-22  8ce7171efe00    ``sorrento_xtc``   synthesis        +0.71      n/a        n/a        n/a       n/a  86,286        n/a
P2    2026-12-22  ``3e7c21e``     ``xtc_partition``  detailed         0.954      0          -0.281     0.0998    n/a  954,786       53.8%
                                                     placement
P2    2026-12-22  ``3e7c21e``     ``sorrento_xtc``   floorplan,       n/a        n/a        n/a        n/a       n/a  5,512,220     n/a
                                                     grid failed
P3    2026-12-22  8ce7171efe00    ``sorrento_xtc``   detailed         -1.252     -5.536     0.305      0.1026    n/a  5,512,220     71.6%
                                                     placement
P4    2026-12-22  8ce7171efe00    ``sorrento_xtc``   detailed         -2.698     -71.973    0.252      0.0978    n/a  5,512,220     71.5%
                                                     placement
P5    2026-12-22  8ce7171efe00    ``xtc_partition``  detailed         0.954      0          -0.281     0.0998    n/a  954,786       53.8%
                                                     placement
P5    2026-12-22  8ce7171efe00    ``sorrento_xtc``   detailed         1.001      0          0.247      0.0978    n/a  5,512,220     71.5%
                                                     placement
P6    2026-12-23  ``41e4db8``     ``xtc_partition``  detailed         0.954      0          -0.281     n/a       n/a  954,786       53.8%
                                                     placement
P6    2026-12-23  ``41e4db8``     ``sorrento_xtc``   detailed         0.811      0          0.308      n/a       n/a  5,512,220     71.5%
                                                     placement
R1    2026-12-23  ``82afe8c``     ``xtc_partition``  routed, GDS      0.698      0          0.077      0, 0      0    954,786       55.1%
R1    2026-12-23  ``82afe8c``     ``sorrento_xtc``   routed, GDS      0.576      0          0.062      1841,     0    5,512,220     71.8%
                                                                                                       1667      (2)
R2    2026-12-23  ``3db7102``     ``xtc_partition``  routed, GDS      -0.555     -65.713    0.061      1, 1      0    966,525       57.6%
R2    2026-12-23  ``3db7102``     ``sorrento_xtc``   global route     n/a        n/a        n/a        3230      n/a  5,575,579     71.7%
                                                     failed
R3    2026-12-23  ``3540a37``     ``xtc_partition``  routed, GDS      0.049      0          0.073      1, 1      0    966,525       56.7%
R3    2026-12-23  ``3540a37``     ``sorrento_xtc``   routed, GDS      0.380      0          0.054      319, 361  0    5,575,579     71.8%
                                                                                                                 (2)
R4    2026-12-23  ``2567425``     ``sorrento_xtc``   routed, clock    0.380      0          0.054      319, 361  0    5,575,579     71.8%
                                                     ECO, GDS                                                    (2)
R5    2026-12-23  on ``f3c2128``  ``xtc_partition``  routed, GDS      0.046      0          0.086      4, 4      0    966,525       56.7%
R5    2026-12-23  on ``f3c2128``  ``sorrento_xtc``   routed, clock    0.799      0          0.066      521, 537  0    5,575,579     71.8%
                                                     ECO, GDS                                                    (2)
R6    2026-12-23  ``79ad087``     ``xtc_partition``  routed, GDS      0.046      0          0.086      4, 4      0    966,525       56.7%
R6    2026-12-23  ``79ad087``     ``sorrento_xtc``   routed, clock    0.814      0          0.061      0, 0      0    5,575,579     71.8%
                                                     ECO, GDS                                                    (0)
R7    2026-12-23  ``d590434``     ``xtc_partition``  routed, GDS      -0.010     -0.010     0.086      0, 0      0    966,525       57.3%
R7    2026-12-23  ``d590434``     ``sorrento_xtc``   routed, clock    -0.852     -20.365    0.059      0, 0      0    5,575,579     72.0%
                                                     ECO, GDS                                                    (0)
R8    2026-12-23  ``c52d560``     ``xtc_partition``  routed, mode     0.524      0          0.086      0, 0      0    966,525       55.5%
                                                     ECOs, GDS
R8    2026-12-23  ``c52d560``     ``sorrento_xtc``   routed, clock    1.237      0          0.081      0, 0      0    5,575,579     71.9%
                                                     and mode ECOs,                                              (0)
                                                     GDS
R9    2026-12-24  ``d8c0d14``     ``xtc_partition``  routed, mode     0.512      0          0.076      0, 0      0    966,525       55.3%
                                                     ECOs, GDS
R9    2026-12-24  ``d8c0d14``     ``sorrento_xtc``   routed, clock    1.469      0          0.081      0, 0      0    5,575,579     71.9%
                                                     and mode ECOs,                                              (0)
                                                     GDS
E1    2026-12-24  ``5ea3dcd``     ``sorrento_xtc``   metal-only       1.467      0          0.087      0, 0      0    5,575,579     71.9%
                                                     change of R9,
                                                     GDS
T1    2026-12-24  ``5ea3dcd``     ``xtc_partition``  R9 timed at      -0.297     n/a        0.077      0, 0      0    966,525       55.3%
                                                     6.666 ns
T1    2026-12-24  ``5ea3dcd``     ``sorrento_xtc``   E1 timed at      0.658      0          0.083      0, 0      0    5,575,579     71.9%
                                                     6.666 ns
P7    2026-12-24  ``e15d042``     ``xtc_partition``  routed, no ECO   0.028      0          n/a        n/a, 2    0    966,525       n/a
                                                     (trial of 17
                                                     cycles)
R10   2026-12-24  ``dbda546``     ``xtc_partition``  routed, mode     0.375      0          0.081      0, 0      0    966,525       55.7%
                                                     ECOs, GDS
R10   2026-12-24  ``dbda546``     ``sorrento_xtc``   routed, clock    1.115      0          0.081      0, 0      0    5,575,579     71.9%
                                                     and mode ECOs,
                                                     GDS
E2    2026-12-24  ``94704df``     ``xtc_partition``  change of R10,   0.374      0          0.082      0, 0      0    966,525       55.8%
                                                     GDS (sign-off
                                                     at 6.666 ns)
S3    2026-12-25  ``61f7ad9``     ``xtc_partition``  synthesis        +0.12      n/a        n/a        n/a       n/a  459,191       n/a
R11   2026-12-25  on ``61f7ad9``  ``xtc_partition``  routed, mode     0.261      0          0.086      3, 3      0    966,525       56.3%
                                                     ECOs, GDS
R11   2026-12-25  on ``61f7ad9``  ``sorrento_xtc``   routed, clock    0.892      0          0.076      0, 0      0    5,575,579     71.9%
                                                     and mode ECOs,
                                                     GDS (seed 4)
R12   2026-12-25  ``e268bd1``     ``xtc_partition``  routed, mode     0.262      0          0.084      5, 1      0    966,525       56.1%
                                                     ECOs, GDS
R12   2026-12-25  ``e268bd1``     ``sorrento_xtc``   routed, clock    1.084      0          0.082      0, 0      0    5,575,579     71.9%
                                                     and mode ECOs,
                                                     GDS (seed 3)
R13   2026-12-25  ``7399dcb``     ``sorrento_xtc``   routed, clock    1.085      0          0.083      0, 0      0    5,575,579     71.9%
                                                     and mode ECOs,
                                                     GDS (seed 3)
R14   2026-12-25  ``37c2544``     ``xtc_partition``  routed, mode     0.378      0          0.073      0, 0      0    966,525       56.2%
                                                     ECOs, GDS
R14   2026-12-25  ``37c2544``     ``sorrento_xtc``   routed, clock    1.300      0          0.085      0, 0      0    5,575,579     71.9%
                                                     and mode ECOs,
                                                     GDS (seed 2)
R15   2026-12-25  ``6d258ae``     ``xtc_partition``  routed, mode     0.399      0          0.070      0, 0      0    966,525       56.3%
                                                     ECOs, GDS
R15   2026-12-25  ``6d258ae``     ``sorrento_xtc``   routed, clock    0.856      0          0.084      8, 0      0    5,575,579     71.9%
                                                     and mode ECOs,
                                                     GDS (seed 2)
R16   2026-12-25  ``ed61dfc``     ``sorrento_xtc``   routed, clock    1.245      0          0.084      8, 0      0    5,575,579     71.9%
                                                     and mode ECOs,
                                                     GDS (seed 2)
R17   2026-12-25  ``137f6a0``     ``xtc_partition``  routed, mode     0.382      0          0.076      1, 0      0    966,525       56.4%
                                                     ECOs, GDS
R17   2026-12-25  ``137f6a0``     ``sorrento_xtc``   routed, clock    1.192      0          0.084      2, 0      0    5,575,579     71.9%
                                                     and mode ECOs,
                                                     GDS (seed 2)
R18   2026-12-25  ``47cb27e``     ``xtc_partition``  routed, mode     0.397      0          0.068      0, 0      0    966,525       56.3%
                                                     ECOs, GDS
R18   2026-12-25  ``47cb27e``     ``sorrento_xtc``   routed, clock    1.255      0          0.081      0, 0      0    5,575,579     72.0%
                                                     and mode ECOs,
                                                     GDS (seed 3)
====  ==========  ==============  =================  ===============  =========  =========  =========  ========  ===  ============  ===========

S1 is the first synthesis at ``NUM_LAGS`` = 4 and S2 the synthesis at 6
(Synthesis record). P1 is the first placement, at ``NUM_LAGS`` = 4, with
the flow of commit ``7449c93``. Its overflow and the top's figures were
not kept. P2 is the flow of commit ``3e7c21e`` at ``NUM_LAGS`` = 6, whose
partition DEF the early sign-off check could not read (Technology LEF of
the layout) and whose top grid failed (Strobe pins and the top grid). P3
and P4 are the two faults of the top's strips, and P5 the flow after both
were mended (Strip registers at the top). P5's figures in each sign-off
mode, and its worst paths, are in the placement record (Placement of both
levels at NUM_LAGS = 6). The runs of CI from a clean checkout are
recorded under CI from a clean checkout. P6 is ``make ci`` in the working
build at commit ``41e4db8``, after the top's commit copy moved to the
partitions' edge (one more register in ``xtc_commit_ctrl``). Its figures
are the sign-off modes' readings: partition func 0.954 ns and shift
2.097 ns, top func 0.811 ns and shift 2.318 ns, the top's worst path still
from the ``corr_valid`` pin into ``u_shot_ctrl.adapt_armed``. Its overflow
was not recorded.

R1 is the first routed layout of both levels (Clock tree and routing
record), whose whole sign-off runs are recorded in runs/signoff.csv and the
sign-off records. R2 is the RTL of the revised commit protocol and update
rules (Second plan review cases). Its partition figures are the flow's view,
in which ``test_mode`` is a free core-clock input, and its top stopped at
global routing (GRT-0116). R3 is the same RTL after the notch floor was
closed to the global router, the top's layer shares were lowered and
``test_mode``'s paths into the ring domain got the ring period in the
flow's view (Layout after the second review). Its partition figure of
0.049 ns is again a ``test_mode`` path, and the sign-off's setup slack of
the same layout is 0.435 ns. The sign-off of these layouts from a clean
checkout of ``8a137f3`` is recorded in Sign-off from a clean checkout. R4
is the top of R3 with the stage that aligns the partitions' clock pins
after routing (Skew at the partitions' pins), and the layout of the final
sign-off (Final sign-off from a clean checkout).

R5 is the working tree on commit ``f3c2128`` after the partition's own
analysis and flat timing were brought to the same models (Partition and
flat timing agreement). The partition was laid out again for the new edge
of its ``clk`` driver, and the top was synthesized again against the new
placed views and laid out with a setup margin of its own. Its flow figures
are on the router's extraction, which gives some 4% more capacitance than
the sign-off's.

R6 is the layout of the closure: R5's flow with the top's global route
brought to zero overflow (Top global route without overflow). Its block
diodes stand beside their pins, the ring into ``u_part0`` takes the north
strip, the grid's vias under the TopMetal1 pairs take one cut column, the
top keeps less of each layer back, the strobe pins stand off the notch
edge, and no scan chain begins on a synchroniser's first stage. Its sign-off figures are those of the final sign-off from a
clean checkout (Release 1.0 sign-off).

R7 is the layout of release 1.1: R6's flow with spare cells at both levels
(Spare cells and the routing of release 1.1). Both levels route globally
without timing weights, the ring from ``u_part0`` to ``u_part1`` takes the
north strip, the west end of c01 is kept free of cells, and the top's pins
stand where release 1.0 placed them. Its flow figures are again the flow's
view with ``test_mode`` free: the top's -0.852 ns are paths from
``test_mode`` through the reset bypass, which sign-off holds constant, and
the partition's -0.010 ns a ``scan_en`` path into the ring domain, which
sign-off holds constant as well. The sign-off of the same layout gives
0.355 ns at the partition and 0.198 ns at the top (Release 1.1 sign-off).

R8 is the layout of release 1.2, run M11 of the margin recovery (Margin
recovery in release 1.2): the flow repairs on the sign-off's cell library
and, up to the routed layout, on the func mode's constraints with
``scan_en`` and ``test_mode`` held low, repairs shift and then func hold in
ECO stages on the routed layout, keeps the spare flops out of the tree's
balancing, rebuilds high-fanout nets as trees by place and routes globally
with timing weights. Its figures are the flow's final timing of the func
mode (``6_final_func``), which stands within 3 ps of the sign-off's, and
no longer the view with the test inputs free (Release 1.2 sign-off).

R9 is the layout of release 1.3, run W4 of the power recovery (Power
recovery in release 1.3): the partition's readback and SRAM read-data
registers behind clock gates, the spare clock chains shut by a gate in
functional mode, the partition's outline frozen at release 1.0's, its
input ports on ``sg13g2_buf_4`` and its placement at a density of 0.55,
and at the top bands of 160 um at the channel ends, a lighter south strip
row, a repair margin of 1.3 ns up to the global route, placement seed 3
and a repair of routed loads in the ECO rounds. Its figures are again the
flow's ``6_final_func``, within 6 ps of the sign-off's (Release 1.3
sign-off). The runs on the way to it (W1 to W3 and the top's seeds) are in
Power recovery in release 1.3.

E1 is the changed top of release 1.4 (Metal-only change of release 1.4):
release 1.3's routed top (R9) with ``spare_commit_6`` wired into the
long-shot flag and five nets routed again, and no cell added, removed,
moved or resized. Its figures are the sign-off's, since the stage times
nothing itself: setup at the slow corner and hold at the fast one. Its
overflow is that of R9's global route with the change's wires counted
(``scripts/eco_gcells.py``).

T1 is release 1.4's routed partition (R9) and changed top (E1) timed at
the fast grade's 6.666 ns with the flow's final timing, before any change
(Release 1.4 at the fast grade). Its figures are at the slow corner in
func mode; the flat design missed by 0.169 ns on the replica.

P7 is the placed and routed trial of the one-stage replica (17 cycles) at
6.666 ns, the partition alone with the budgets of release 1.4 (Trial of 17
cycles at the fast grade). Its worst path is a port input, and its replica
path kept 0.358 ns. Hold was not repaired, and its overflow is that of the
global route after repair.

R10 is the layout of release 2.0, closed at the fast grade (Closure at the
fast grade): the two-stage replica, the registered framing inputs, the
partition's budgets of 4.6 ns, the south strip's own reset synchroniser,
the mask gates in the west strip, one mesh stack per crossing in c12 and
c23, a south band of three gcell rows, the core reset in the ring domain
kept as a net of its own, 10% of every upper layer held back in the top's
global route and the top's placement seed 1. The release run of commit
``10a32d5`` rebuilt it byte for byte and signed it off at both grades
(Release 2.0 sign-off), and the release run of commit ``8e0fa4c`` rebuilt
it byte for byte once more (Release 2.1 sign-off). Its
figures are the flow's ``6_final_func`` at 6.666 ns. The seeds of the top
are in Tracks across c12 and c23.
The top's seeds 2 to 4 were taken through detailed routing on R10's
settings in Routed seeds of the top's placement.
E2 is release 2.1's change of the partition on R10's routed partition
(Release 2.1 change of the partition): 52 cells added and four spares
used, no start cell moved, 137 nets rerouted. Its figures are the
sign-off's at 6.666 ns, since the flow times no final stage after the
change, and its overflow is R10's global route, which the change's
incremental route left as it was. The top of release 2.1 is R10's top
with E2's partition.

S3 is the synthesis of release 3.0's RTL, with the neighbour rule, R11 its
first layout with the flow of release 2.1, R12 the layout with the clock
tree's cells named, and R13 the top with up to three buffers at each
partition clock pin, on R12's partition, which stays byte for byte as it
was (Release 3.0 layout). R13 is the layout of release 3.0. The top's
seeds on R11's and R12's partitions are runs G1 and G2 (Top seeds of
release 3.0); R11's top row is seed 4, R12's and R13's seed 3.

R14 is the layout of release 3.1, the same RTL and floorplans as R13 with
the fixes of Robust closure of release 3.1: the reset trees kept as built,
the strips' own reset branches, a buf_4 at every input port that no repair
resizes, the lag selects' cells padded, 60% of Metal2 and 10% of Metal4
held back in the partition's global route, and setup repaired to 0.40 ns in
the partition's func round. The trials of the partition's global route on
the way there, and the top's seeds 1 to 4 on R14's partition (G3), are in
that record; R14's top is seed 2.

R15 to R18 carry the 8-bit residual of release 3.2 (Eight-bit residual of
release 3.2). R15 is its first layout. R16 sizes up the top's hold cells on
R15's partition, and the top's seeds on it are run G4. R17 moves the
partition's clock roots to their pins, and its seeds (G5) were stopped after
seed 1. R18 drives the roots from a buffer beside each clock pin, and its
seeds are run G6. The partition was built at ``b9daea5`` and again at
``47cb27e``, which only sets the top's seed, with the same figures. R18 is
the layout of release 3.2, with its top at seed 3.
