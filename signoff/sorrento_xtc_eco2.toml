include = ["signoff/sorrento_xtc_eco2.limits.toml", "signoff/sorrento_xtc.common.toml"]
design = "build/eco2/designs/sorrento_xtc.json"

[files]
synth = "build/eco2/synth/sorrento_xtc/sorrento_xtc.v"
def = "build/eco2/top/6_final.def"
gds = "build/eco2/top/6_final.gds"

# release 2.0's routed top, rebuilt from this commit
[frozen]
start = "build/top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "clock_tree", "base_layers"]
reason = "release 2.1 changes the partition alone, whose abstract keeps its pins and obstructions, so the top's layout is a copy of release 2.0's rebuilt database and only its merged GDS takes the changed partition"

# the top itself is not touched
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[macro]]
name = "xtc_partition"
lef = "build/eco2/partition/final/xtc_partition.lef"
gds = "build/eco2/partition/6_final.gds"
lib = { slow = "build/eco2/partition/final_standard/xtc_partition.slow.lib", typical = "build/eco2/partition/final_standard/xtc_partition.typ.lib", fast = "build/eco2/partition/final_standard/xtc_partition.fast.lib" }
# the partition's run of the same grade, since both grades' runs read one GDS and RTL
report = "build/signoff/xtc_partition_eco2/report.json"

[[mode]]
name = "func"
sdc = ["constraints/sorrento_xtc.func.sdc"]
vars = { hold_test_inputs = "1", grade = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/sorrento_xtc.shift.sdc"]
vars = { grade = "standard" }
