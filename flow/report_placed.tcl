# Timing of the repaired placement: worst slack of each path group and corner, and the ten worst paths of each group
set reports $::env(REPORTS_DIR)
set groups {clk_core clk_fabric asynchronous}

set file [open $reports/3_6_slack.txt w]
foreach corner {slow fast} {
    foreach group $groups {
        set paths [find_timing_paths -path_delay max -scenes $corner -path_group $group -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $file "setup $corner {$group} $slack"
    }
}
close $file

foreach group $groups {
    set name [string map {{ } _} $group]
    report_checks -path_delay max -scenes slow -path_group $group -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/3_6_${name}_paths.rpt
}
