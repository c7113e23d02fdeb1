# Timing summary of a stage at each corner: setup and hold slack, total negative slack, worst slack by path group
# Writes $::timing_report_file.
set report [open $::timing_report_file w]
foreach corner {slow fast} {
    set setup [worst_slack -max -scene $corner]
    set setup_total [total_negative_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    set hold_total [total_negative_slack -min -scene $corner]
    puts $report [format "%-5s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner \
        [expr {min($setup, 0.0)}] $setup_total [expr {min($hold, 0.0)}] $hold_total]
    puts $report [format "%-5s worst setup slack %.3f, worst hold slack %.3f" $corner $setup $hold]
    foreach group {clk_core clk_fabric asynchronous} {
        set paths [find_timing_paths -path_delay max -scenes $corner -path_group $group -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $report "$corner setup {$group} $slack"
    }
}
close $report
