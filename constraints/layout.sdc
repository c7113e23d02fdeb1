# ist_top for synthesis and layout: functional clocks with the test pins free
# Leaving test_mode and scan_enable unset lets repair see the reset bypass, the scan enable tree and the shift paths beside the functional ones.
set mode func
set grade 133
source constraints/grade.sdc
set core_period $functional_core_period
set fabric_period 10.0
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/resets.sdc

# Test pins
# test_mode is static: it changes only while the clocks stand, so none of its paths is timed.
set_false_path -from [get_ports test_mode]

# scan_enable carries a delay on both clocks; a delay of one clock into registers of the other exists only because the pin is left free here.
set_false_path -from [get_clocks clk_fabric] -through [get_ports scan_enable] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -through [get_ports scan_enable] -to [get_clocks clk_fabric]

# scan_enable settles between shift cycles of 40 ns, which the shift mode times, and is held at 0 by case analysis in
# capture and functional modes. Here its setup therefore spans four core cycles, and its hold stays at the same edge.
set_multicycle_path -setup 4 -from [get_ports scan_enable]
set_multicycle_path -hold 3 -from [get_ports scan_enable]
