include = ["signoff/xtc_partition_150mhz_eco2.limits.toml", "signoff/xtc_partition.common.toml"]
design = "build/eco2/designs/xtc_partition_150mhz.json"

[files]
synth = "build/eco2/synth/xtc_partition/xtc_partition.v"
def = "build/eco2/partition/6_final.def"
gds = "build/eco2/partition/6_final.gds"

# release 2.0's routed partition, rebuilt from this commit
[frozen]
start = "build/partition/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.1 adds the change's cells to release 2.0's routed partition and moves or removes none of its cells; the two flag registers are spare flops of one group, already sinks of the tree, whose gate is opened, so the tree keeps its cells, places and sinks"

[[mode]]
name = "func"
sdc = ["constraints/xtc_partition.func.sdc"]
vars = { hold_test_inputs = "1", grade = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_partition.shift.sdc"]
vars = { grade = "fast" }
