# The 133 MHz part: the same database with clk_core at 7.5 ns. Its design description, written by
# scripts/grade_design.py, differs from design.json only in that period, at which sign-off runs the bench and power.
include = ["signoff/ist_top_133.limits.toml", "signoff/ist_top_common.toml", "signoff/ist_top_layout.toml"]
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
