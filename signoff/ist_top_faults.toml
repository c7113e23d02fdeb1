# Faults planted in the command unit's test outcome flags (outcome_) and abandoned-test flags (abandoned_),
# and in the scheduler's event fields (event_), each of which the bench must catch

[[fault]]
patch = "tests/cases/faults/abandoned_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_core_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_fabric_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_ignores_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_lost_clear_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_not_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_quiesce_timeout_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_set_by_later_codes.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_set_by_pass.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_set_when_sent.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_status_shifted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_upper_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_version_2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/abandoned_wake_abort_ignored.patch"
fails = "bench"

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
patch = "tests/cases/faults/outcome_wake_abort_sets.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/event_failures_kept_on_run_miss.patch"
fails = "bench"
