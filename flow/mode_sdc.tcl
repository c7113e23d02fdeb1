# Constraints of one mode as read on the final layout, with the port budgets resolved against its clock tree
# The inputs' driving cell stays out, as in the timing models, since it names a cell of the slow library.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set ::writing_timing_model 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)
