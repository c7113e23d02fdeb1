# Reset ports of ist_top, asserted asynchronously and released through a two-flop synchronizer
# The raw reset has no clock of its own, so its wire to the synchronizers (and past the test bypass) is bounded instead of timed, and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
