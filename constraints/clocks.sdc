# Clocks of ist_top, shared by every mode

# Core and fabric clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
