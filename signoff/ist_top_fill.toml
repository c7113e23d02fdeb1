# The filled view of the layout with the block's own fill: the 120 MHz part
include = ["signoff/ist_top_fill.limits.toml", "signoff/ist_top_common.toml", "signoff/ist_top_fill_common.toml",
           "signoff/ist_top_faults.toml"]
design = "design.json"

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
