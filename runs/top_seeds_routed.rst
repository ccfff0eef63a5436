Routed seeds of the top's placement
===================================

Of the top's placement seeds 1 to 4, only seed 1 leaves the global route
free of overflow (Tracks across c12 and c23, South strip band and the
chosen seed), and the other three had been taken no further than the
global route. Seeds 2, 3 and 4 were now run through detailed routing, the
clock and mode ECO stages and the final stage once each, on commit
``c533b4b`` with every setting as committed, to see what their overflow
of one to four tracks costs after routing.

Each seed ran in a build folder of its own, a copy of the release build in
which the partition is up to date, with the top's floorplan taken over from
``build/top``. The placement seed was set by ``TOP_PLACE_SEED``::

    make top-final build/top_seed2/reports/6_final_func_timing.txt \
      build/top_seed2/reports/6_final_shift_timing.txt route-record \
      TOP_OUT=build/top_seed2 TOP_PLACE_SEED=2 THREADS=8 CPUS=8-11

Seeds 3 and 4 ran alike, seed 3 on ``CPUS=12-14``, with make itself pinned
to the same cores. Every stage key of the partition matched that of the
copy, no partition stage ran, and every file that the runs wrote lies
under ``build/top_seedN``. The top read the partition's final views and
GDS (``build/partition/final``), byte for byte those that the committed
top reads. ``THREADS`` stayed at 8, as in the stage keys, but the router
takes no more threads than it has pinned cores, so it ran on 4 or 3. Seed
1 was run again in the same way on three cores as a control. Its DEF of
every stage from global placement to the final stage and its final
netlist are byte for byte those of ``build/top``, built with 8, and its
parasitics differ only in their date line.

Results
-------

Overflow is in tracks, after the first route and after repair. Setup is
the func mode at the slow corner and hold the fast corner, in ns, at the
global route and after the final stage (the flow's ``6_final_func``).
Violations are the router's markers after detailed routing and after the
final stage.

=====  ===========  ==========  ==========  ==========  ==========  ==========
Seed   Overflow     Setup at    Hold at     Violations  Setup       Hold
       (first /     global      global      (route /    after       after
       repair)      route       route       final)      final       final
=====  ===========  ==========  ==========  ==========  ==========  ==========
1      0 / 0        0.957       -0.002      0 / 0       1.115       0.081
2      4 / 4        1.171       0.028       0 / 0       0.724       0.082
3      3 / 3        1.022       -0.127      0 / 0       1.052       0.076
4      1 / 1        0.812       -0.032      0 / 0       1.237       0.084
=====  ===========  ==========  ==========  ==========  ==========  ==========

Seed 1's row is that of run R10 (Runs, the table of runs) and of the
control run, which also gives its hold at the global route. The lines of
the route record for the global route and the final stage read::

    top_seed2 5_1_global_route overflow_first 4 overflow 4 antennas 0
    top_seed2 6_final_func slow setup_ws 0.724 setup_tns 0.000 hold_ws 0.241 hold_tns 0.000
    top_seed2 6_final_func fast setup_ws 1.697 setup_tns 0.000 hold_ws 0.082 hold_tns 0.000
    top_seed3 5_1_global_route overflow_first 3 overflow 3 antennas 0
    top_seed3 6_final_func slow setup_ws 1.052 setup_tns 0.000 hold_ws 0.274 hold_tns 0.000
    top_seed4 5_1_global_route overflow_first 1 overflow 1 antennas 0
    top_seed4 6_final_func slow setup_ws 1.237 setup_tns 0.000 hold_ws 0.215 hold_tns 0.000

The global routes of seeds 2 to 4 give the same overflow and setup as on
commit ``dbda546``. Their overflow is one track on each gcell edge over
the adjusted capacity, and every such edge has free tracks. It lies in
the south strip's top row at seeds 2 and 4 (x 2635.2 and 2224.8 um, y
50.4 um), in the north part of c23 at seeds 2 and 3 (x 2203.2 to 2217.6
um, y 792.0 to 828.0 um), and at c23's top end or just west of it above
``u_part2`` at seeds 2 and 3 (y 986.4 and 993.6 um). The detailed router
closes all of it with no marker, no outline marker and no antenna, and
the ECO and final stages leave none. Every seed meets setup and hold
after the final stage. The fast corner's hold at the global route, down
to -0.127 ns at seed 3, ends at 0.076 ns or more after the routed hold
repair of the ECO stages.

At seeds 2 to 4 the worst func setup path after the final stage ends at
an input register of the west strip (``u_input_regs.smp_valid[0]`` at
seed 2, ``u_input_regs.data[75]`` at seed 3, ``u_input_regs.framing_valid``
at seed 4). Seed 2 keeps the most setup at the global route and the least
after the final stage, so the global route's slack does not rank the
seeds.

Seed 1 stays the committed seed. It is the only one whose global route is
free of overflow, and the routed results of the others give no reason to
change it. Seed 4 ends with 0.122 ns more func setup than seed 1, but its
global route is a track over.

Hold at the global route
------------------------

The hold figures at the global route in both tables of Tracks across c12
and c23, South strip band and the chosen seed, are the slow corner's,
though the column is headed as the fast one. On ``dbda546`` they read
0.168, 0.157, 0.119 and 0.130 ns for seeds 1 to 4, the slow corner's
figures of these runs, while the fast corner's are those of the table
above.

Not run
-------

- The sign-off command was not run on seeds 2 to 4, so their DRC, LVS,
  static IR drop, power and flat timing are unknown. The figures above are
  the flow's own.
- The standard grade's timing of seeds 2 to 4 was not made. Their shift
  mode figures are in each folder's route record and are not tabled.
- The partition was not laid out again. Every seed reads the partition of
  the release build.
