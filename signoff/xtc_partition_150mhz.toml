include = ["signoff/xtc_partition_150mhz.limits.toml", "signoff/xtc_partition.common.toml"]
design = "designs/xtc_partition_150mhz.json"

[[mode]]
name = "func"
sdc = ["constraints/xtc_partition.func.sdc"]
vars = { hold_test_inputs = "1", grade = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_partition.shift.sdc"]
vars = { grade = "fast" }
