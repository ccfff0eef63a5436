include = ["signoff/sorrento_xtc_150mhz.limits.toml", "signoff/sorrento_xtc.common.toml"]
design = "designs/sorrento_xtc_150mhz.json"

[files]
synth = "build/synth/sorrento_xtc/sorrento_xtc.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

# interface of release 1.0
[frozen]
start = "build/release_1.0/sorrento_xtc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases after 1.0 change the logic, the spare cells, the clock tree and the power, but nothing that the chip sees: ports, pin shapes, pin order and outline stay those of release 1.0, whose layout is rebuilt from its commit"

[[macro]]
name = "xtc_partition"
lef = "build/partition/final/xtc_partition.lef"
gds = "build/partition/6_final.gds"
lib = { slow = "build/partition/final/xtc_partition.slow.lib", typical = "build/partition/final/xtc_partition.typ.lib", fast = "build/partition/final/xtc_partition.fast.lib" }
# the partition's run of the same grade, since both grades' runs read one GDS and RTL
report = "build/signoff/xtc_partition_150mhz/report.json"

[[mode]]
name = "func"
sdc = ["constraints/sorrento_xtc.func.sdc"]
vars = { hold_test_inputs = "1", grade = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/sorrento_xtc.shift.sdc"]
vars = { grade = "fast" }
