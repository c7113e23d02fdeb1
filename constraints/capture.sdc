# ist_top in scan capture: clocks at speed, resets straight from their ports
set mode capture
source constraints/grade.sdc
set core_period $functional_core_period
set fabric_period 10.0
source constraints/clocks.sdc

# Test pins
# In capture the reset bypass is on and the flops take their functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
