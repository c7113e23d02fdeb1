# Faults planted in the abandoned-test flags of the patched command unit, each of which the version 3 bench must catch
# Release 2.1 only: it builds and signs off from commit 344926a, whose sources are version 2 with the patches of eco/,
# and is no part of this tree's build or CI.

[[fault]]
patch = "eco/faults/abandoned_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_core_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_fabric_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_ignores_clear.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_lost_clear_clears.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_not_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_quiesce_timeout_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_set_by_later_codes.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_set_by_pass.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_set_when_sent.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_status_shifted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_upper_bits.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_version_2.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/abandoned_wake_abort_ignored.patch"
fails = "bench"
