# clock tree
# laypnr's tree builder spends skew on data paths unless it is bounded, and
# the port registers must stay near the mean arrival. At a bound of 0.15 ns
# it clocked the top's smp_first register 0.19 ns after the partitions'
# input registers, over the budgets' 0.15 ns.
lappend cts_options -max_skew 0.08

# It also places its own repeaters. A fixed distance between them made the
# top's tree 51 levels deep, with 5.1 to 6.7 ns of latency against 1.2 to
# 2.1 ns without.
set cts_buffer_distance ""
