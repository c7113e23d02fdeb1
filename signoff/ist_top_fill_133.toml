# The filled view of the layout with the block's own fill: the 133 MHz part, clk_core at 7.5 ns
include = ["signoff/ist_top_fill_133.limits.toml", "signoff/ist_top_common.toml", "signoff/ist_top_fill_common.toml",
           "signoff/ist_top_faults.toml"]
design = "build/grade133/design.json"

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
