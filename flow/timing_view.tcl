# Liberty timing model of one corner
# Each corner gets a session of its own, since with several loaded every model takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Constraints without the inputs' driving cell, which the model would count into every arc. scan_enable is left
# free, so that the model also holds the scan paths and serves the test modes too.
set ::clock_tree_built 1
set ::writing_timing_model 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_enable]
write_timing_model -library_name ist_top_$::env(VIEW_CORNER) $::env(VIEW_LIB)
