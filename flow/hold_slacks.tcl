# Hold slack of every endpoint under 0.3 ns at one corner, from extracted parasitics or from the flow's estimate
# Reads SLACK_LIBS, SLACK_ODB, SLACK_SDC and SLACK_SPEF or SLACK_ESTIMATE (placement or global_routing); writes SLACK_OUT.
foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
if {[info exists ::env(SLACK_SPEF)]} {
    read_spef $::env(SLACK_SPEF)
} else {
    source $::env(KIT_WIRE_RC)
    source $::env(ESTIMATE_HOOK)
    estimate_parasitics -$::env(SLACK_ESTIMATE)
}

set out [open $::env(SLACK_OUT) w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.3] {
    puts $out "[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
}
close $out
