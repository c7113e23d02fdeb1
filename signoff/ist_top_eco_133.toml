# Version 3 as a metal-only change of release 2.0, the 133 MHz part: the change's database with clk_core at 7.5 ns
# Release 2.1 only: it builds and signs off from commit 344926a, whose sources are version 2 with the patches of eco/,
# and is no part of this tree's build or CI.
include = ["signoff/ist_top_eco_133.limits.toml", "signoff/ist_top_common.toml", "signoff/ist_top_eco_common.toml",
           "signoff/ist_top_eco_faults.toml"]
design = "build/change/grade133/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "133" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "133" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "133" }
