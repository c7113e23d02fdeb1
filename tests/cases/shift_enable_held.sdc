# Shift constraints with scan_enable held at 1, so that none of its paths is timed
source constraints/shift.sdc
set_case_analysis 1 [get_ports scan_enable]
