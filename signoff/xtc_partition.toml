include = ["signoff/xtc_partition.limits.toml", "signoff/xtc_partition.common.toml"]
design = "designs/xtc_partition.json"

[files]
synth = "build/synth/xtc_partition/xtc_partition.v"
def = "build/partition/6_final.def"
gds = "build/partition/6_final.gds"

# interface of release 1.0
[frozen]
start = "build/release_1.0/xtc_partition.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases after 1.0 change the logic, the spare cells, the clock tree and the power, but nothing that the chip sees: ports, pin shapes, pin order and outline stay those of release 1.0, whose layout is rebuilt from its commit"

[[mode]]
name = "func"
sdc = ["constraints/xtc_partition.func.sdc"]
vars = { hold_test_inputs = "1", grade = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_partition.shift.sdc"]
vars = { grade = "standard" }
