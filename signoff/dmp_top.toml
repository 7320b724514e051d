include = ["signoff/dmp_top.limits.toml", "signoff/dmp_top.bumps.toml", "signoff/dmp_top.common.toml"]
design = "designs/dmp_top.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/dmp_top.sdc"]
vars = { DMP_MODE = "func", DMP_CORE_PERIOD = "969.697" }

[[mode]]
name = "shift"
sdc = ["constraints/dmp_top.sdc"]
vars = { DMP_MODE = "shift", DMP_CORE_PERIOD = "969.697" }

# the hardened partition, eight copies
[[macro]]
name = "dmp_part"
lef = "build/part/views/dmp_part.lef"
gds = "build/part/final/dmp_part.gds"
lib = { slow = "build/part/views/dmp_part_SS.lib", typical = "build/part/views/dmp_part_TT.lib", fast = "build/part/views/dmp_part_FF.lib" }
report = "build/signoff/dmp_part/report.json"
