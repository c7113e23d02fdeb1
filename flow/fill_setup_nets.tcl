# Nets of the setup paths that keep the full fill gap, timed as sign-off times one mode at one corner
foreach name {FILL_DEF FILL_SPEF FILL_SDC} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}
foreach lib $::env(FILL_LIBS) { read_liberty $lib }
foreach lef $::env(FILL_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)
read_spef $::env(FILL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read again once the clocks are set, so that every net's reduced model is built from these parasitics
read_spef $::env(FILL_SPEF)

# Every endpoint under the bound, worst path each, and the nets that path crosses
# Path slacks come in seconds, worst_slack and the -slack_max bound in the library's unit (ns).
set bound $::env(FILL_SETUP_BOUND)
set worst [worst_slack -max]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
if {$worst < $bound && ![llength $ends]} { error "worst setup slack $worst ns is under $bound ns, but no path was found" }
set nets [dict create]
set out [open $::env(FILL_OUT) w]
foreach end $ends {
    set names {}
    foreach pin [[$end path] pins] {
        set net [$pin net]
        if {$net ne "NULL"} { lappend names [get_full_name $net] }
    }
    foreach name [lsort -unique $names] { dict incr nets $name }
    puts $out [format "path\t%.6f\t%s\t%d" [expr {[$end slack] * 1e9}] [get_full_name [$end pin]] [llength [lsort -unique $names]]]
}
foreach name [lsort [dict keys $nets]] { puts $out "net\t$name" }
puts $out [format "end\t%s\t%.6f\t%d\t%d" $::env(FILL_MODE) $worst [llength $ends] [dict size $nets]]
close $out
puts "setup nets: $::env(FILL_MODE), worst [format %.3f $worst] ns,\
    [llength $ends] endpoints under $::env(FILL_SETUP_BOUND) ns, [dict size $nets] nets"
