include = ["signoff/sorrento_xtc.limits.toml", "signoff/sorrento_xtc.common.toml"]
design = "design.json"

[[macro]]
name = "xtc_partition"
lef = "build/partition/final/xtc_partition.lef"
gds = "build/partition/6_final.gds"
lib = { slow = "build/partition/final_standard/xtc_partition.slow.lib", typical = "build/partition/final_standard/xtc_partition.typ.lib", fast = "build/partition/final_standard/xtc_partition.fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sorrento_xtc.func.sdc"]
vars = { hold_test_inputs = "1", grade = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/sorrento_xtc.shift.sdc"]
vars = { grade = "standard" }
