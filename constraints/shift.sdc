# ist_top in scan shift: both clocks at 40 ns, every flop on its chain
set mode shift
source constraints/grade.sdc
set core_period 40.0
set fabric_period 40.0
source constraints/clocks.sdc

# Test pins
# test_mode selects the reset bypass. scan_enable is left free, so that its tree to the scan enables of the flops
# and clock gates is timed at the shift period against its 16 ns delay from ports.sdc. That delay is given on both
# clocks, and each also reaches the registers of the other clock. At equal periods and delays such a pair repeats
# the check against the register's own clock, so it is left timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
