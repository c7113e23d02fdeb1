# ist_top for synthesis: functional clocks, with the resets and test_mode timed to clk_core
# Synthesis and layout build the one netlist and layout of both grades at the 133 MHz grade's period.
set mode func
set grade 133
source constraints/grade.sdc
set core_period $functional_core_period
set fabric_period 10.0
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# Resets
# Synthesis only: the reset ports are timed at 0 to their own clocks and get none of the exceptions of resets.sdc.
# Every register's clear comes through the test bypass of its reset synchronizer, and synthesis gates an enable behind
# such a clear only if the reset is timed to the clock. Layout and sign-off bound the resets as asynchronous inputs.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$fabric_clock 0.0 [get_ports rst_fabric_n]

# Test pins
# Synthesis only: test_mode is timed at 0 to clk_core alone, in place of the two test budgets of ports.sdc, for the
# same reason. Timed to clk_fabric as well, it gives no gates at all, as the core resets are then also reached from
# clk_fabric. The fabric bypass shows as a clk_core path that the estimate misses by about 0.5 ns. It is left so,
# because any exception through test_mode stops the gating too. Layout and sign-off treat test_mode as the static
# pin it is.
set_input_delay {*}$core_clock 0.0 [get_ports test_mode]

# Synthesis only: scan_enable is held at its functional value, which still lets enables be gated and keeps the
# estimate off the test enables of the clock gates. The scan swap of the layout puts every gate's test enable on
# scan_enable, and layout times that pin.
set_case_analysis 0 [get_ports scan_enable]
