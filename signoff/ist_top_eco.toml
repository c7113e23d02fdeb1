# Version 3 as a metal-only change of release 2.0, the 120 MHz part
# Release 2.1 only: it builds and signs off from commit 344926a, whose sources are version 2 with the patches of eco/,
# and is no part of this tree's build or CI.
include = ["signoff/ist_top_eco.limits.toml", "signoff/ist_top_common.toml", "signoff/ist_top_eco_common.toml",
           "signoff/ist_top_eco_faults.toml"]
design = "build/change/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "120" }
