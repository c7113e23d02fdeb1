# The 120 MHz part
include = ["signoff/ist_top.limits.toml", "signoff/ist_top_common.toml", "signoff/ist_top_layout.toml"]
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

# Faults planted in the test outcome flags of the command unit, each of which the bench must catch
[[fault]]
patch = "tests/cases/faults/outcome_clear_lost_on_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_core_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_fabric_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_lost_clear_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_not_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_pass_fail_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_status_shifted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_version_1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/outcome_wake_abort_sets.patch"
fails = "bench"
