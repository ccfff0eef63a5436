Skew at the partitions' pins
============================

The project's skew check (``make port-skew``, Partition port budgets,
Measured skew) was first run on the routed top of run R3. It failed on
three interfaces at the slow corner, from the registers of one side of a
partition pin to those of the other::

    u_part2  rb_*         out  clk         +0.185   0.150  MISSED  rb_data[0]
    u_part3  rb_*         out  clk         +0.228   0.150  MISSED  rb_data[3]
    u_part3  smp_*        in   clk         -0.167   0.150  MISSED  smp_first
    FAIL port skew: 2 sessions, limit 2% of the period

The port registers of ``u_part2`` and ``u_part3`` arrived at 2.306 and
2.273 ns on average, those of ``u_part0``, ``u_part1`` and the top at 2.38
to 2.40 ns. The top's tree holds its sinks within its own 0.15 ns, a
partition pin counted at the latency of its views, and a copy's own port
registers spread by 0.063 ns more.

Three ways were tried:

==========================================  ================================
Attempt                                     Result
==========================================  ================================
tree limit 0.08 ns at the top               top setup slack 0.380 to -0.067
                                            ns at the flow's final stage
buffers at the partitions' pins during      placement estimates put
the tree stage                              ``u_part3`` 0.02 ns early, the
                                            routed layout 0.13 ns; a
                                            sg13g2_buf_1 added 0.27 ns
clock ECO on the routed top, aiming at the  ``u_part0`` was moved too and
top's register mean                         missed on five interfaces
clock ECO on the routed top, only where a   every interface within 0.15 ns
copy's worst skew exceeds 0.15 ns, for the
least worst skew
==========================================  ================================

The last is the stage 5_3_clock_eco (flow/clock_eco.tcl). On extracted
wires it estimated the worst skew of ``u_part2`` at +0.190 ns and of
``u_part3`` at +0.233 ns, and put one sg13g2_buf_16 before each clock pin
(0.099 and 0.102 ns). After it::

    u_part2  cw_*         in   clk         +0.136   0.150  held    cw_data[9]
    u_part3  cw_*         in   clk         +0.130   0.150  held    cw_data[9]
    PASS port skew: 2 sessions, limit 2% of the period

The flow's final figures did not move (setup +0.380 ns slow, hold +0.054
ns fast, 0 router violations), flat timing kept 0.249 ns of setup slack in
func at the slow corner and 0.054 ns of hold at the fast one, and the bus
plan check passed on all 33 buses. The stage's own estimate of a copy's
registers is its pin plus the mean latency of its views, some 0.03 ns off
the flat timing in either direction, so it leaves alone any copy within
0.15 ns and wants a gain of 0.03 ns before it adds a buffer.

Most of that error came from the models. The stage timed the top with the
kit's cell library and the router's extraction, and the views with their
one latency figure, while flat timing now reads the sign-off's library and
parasitics. With the same models, and each port register at its own
latency, the estimate came within 0.005 ns, and the stage now acts above
0.14 ns for a gain of 0.01 ns (Partition and flat timing agreement).
