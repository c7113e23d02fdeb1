# Nominal parasitics of the final layout, extracted as sign-off extracts them
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)

# The rules hold one model, the nominal process, and the slow and fast files are scaled from this one.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
