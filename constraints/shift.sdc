# ist_top in scan shift: both clocks at 40 ns, every flop on its chain
set mode shift
source constraints/grade.sdc
set core_period 40.0
set fabric_period 40.0
source constraints/clocks.sdc

# Test pins
# Shift opens every clock gate and selects the scan data of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
