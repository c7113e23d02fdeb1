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

# scan_enable has a delay on both clocks. Each also reaches the registers of the other clock, a pairing that the
# shift mode times with both clocks at 40 ns. At the functional periods its setup would set the edges of two
# unrelated clocks against each other, so only its hold is timed here, at the edges that the clocks share, as in
# shift.
set_false_path -setup -from [get_clocks clk_fabric] -through [get_ports scan_enable] -to [get_clocks clk_core]
set_false_path -setup -from [get_clocks clk_core] -through [get_ports scan_enable] -to [get_clocks clk_fabric]

# scan_enable changes only between shift cycles, and the functional and capture modes hold it at 0. Its real check
# is the shift mode's, at 40 ns against a 16 ns delay, which leaves the tree 24 ns. Here setup gets four cycles of
# its own clock against a 3.333 ns delay (26.7 ns at clk_core), which stops repair from treating the tree as a
# one-cycle path, and hold stays at the launch edge, as in shift. A multicycle on the pairs of two clocks would move
# their hold edge a cycle away.
foreach clock {clk_core clk_fabric} {
    set_multicycle_path -setup 4 -from [get_clocks $clock] -through [get_ports scan_enable] -to [get_clocks $clock]
    set_multicycle_path -hold 3 -from [get_clocks $clock] -through [get_ports scan_enable] -to [get_clocks $clock]
}
