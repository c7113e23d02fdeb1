# Timing on the global routes, after repair at both corners
set ::timing_report_file $::env(REPORTS_DIR)/5_1_timing.txt
source $::env(PROJECT_DIR)/flow/report_timing.tcl
