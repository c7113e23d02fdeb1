# Hand-off views of one corner: parasitics and the Liberty timing model, and the abstract where asked
# Each corner gets a session of its own, since with several loaded every model takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)

extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# The model is written from the constraints without the inputs' driving cell, which it would count into every arc.
set ::clock_tree_built 1
set ::writing_timing_model 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ist_top_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
