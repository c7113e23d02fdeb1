# ist_top in functional mode
set mode func
source constraints/grade.sdc
set core_period $functional_core_period
set fabric_period 10.0
source constraints/clocks.sdc

# Test pins
# Both are tied low in the SoC outside scan test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
