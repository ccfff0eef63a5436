include = ["signoff/sorrento_xtc_150mhz.limits.toml", "signoff/sorrento_xtc.common.toml"]
design = "designs/sorrento_xtc_150mhz.json"

[[macro]]
name = "xtc_partition"
lef = "build/partition/final/xtc_partition.lef"
gds = "build/partition/6_final.gds"
lib = { slow = "build/partition/final/xtc_partition.slow.lib", typical = "build/partition/final/xtc_partition.typ.lib", fast = "build/partition/final/xtc_partition.fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sorrento_xtc.func.sdc"]
vars = { hold_test_inputs = "1", grade = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/sorrento_xtc.shift.sdc"]
vars = { grade = "fast" }
