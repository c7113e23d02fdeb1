# Port budgets of ist_top, by clock and interface

# Drivers and loads
# The block's timing model is written without the driving cell, which it would otherwise count into every arc.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets follow the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# Test ports take 40% of their clock, which in the functional and capture modes is the 120 MHz part's clk_core in
# both grades. In scan shift every other port takes 40% too.
set test_share 0.4
if {$mode eq "shift"} {
    set core_test_budget [expr {$test_share * $core_period}]
} else {
    set core_test_budget [expr {$test_share * $test_port_period}]
}
set fabric_test_budget [expr {$test_share * $fabric_period}]
if {$mode eq "shift"} {
    set channel_budget $core_test_budget
    set wrapper_budget $core_test_budget
    set tick_budget $core_test_budget
    set packet_budget $fabric_test_budget
} else {
    set channel_budget 4.5
    set wrapper_budget 3.7
    set tick_budget 3.0
    set packet_budget 4.5
}

# clk_core: channel ports of the four cores
set channel_inputs [get_ports ch*_chain_out*]
set channel_outputs [get_ports {ch*_chain_in* ch*_scan_enable ch*_clock_enable}]
set_input_delay {*}$core_clock -max $channel_budget $channel_inputs
set_input_delay {*}$core_clock -min 0.0 $channel_inputs
set_output_delay {*}$core_clock -max $channel_budget $channel_outputs
set_output_delay {*}$core_clock -min 0.0 $channel_outputs

# clk_core: quiesce, isolation and wake of the four cores
set wrapper_inputs [get_ports {core*_quiesce_ack core*_wake}]
set wrapper_outputs [get_ports {core*_quiesce_req core*_isolate core*_safe_state}]
set_input_delay {*}$core_clock -max $wrapper_budget $wrapper_inputs
set_input_delay {*}$core_clock -min 0.0 $wrapper_inputs
set_output_delay {*}$core_clock -max $wrapper_budget $wrapper_outputs
set_output_delay {*}$core_clock -min 0.0 $wrapper_outputs

# clk_core: timebase tick
set_input_delay {*}$core_clock -max $tick_budget [get_ports timebase_tick]
set_input_delay {*}$core_clock -min 0.0 [get_ports timebase_tick]

# clk_fabric: packet port
set packet_inputs [get_ports {pkt_in_data* pkt_in_last pkt_in_valid pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data* pkt_out_last pkt_out_valid}]
set_input_delay {*}$fabric_clock -max $packet_budget $packet_inputs
set_input_delay {*}$fabric_clock -min 0.0 $packet_inputs
set_output_delay {*}$fabric_clock -max $packet_budget $packet_outputs
set_output_delay {*}$fabric_clock -min 0.0 $packet_outputs

# Resets
# The reset ports get no input delay: they are asynchronous, and resets.sdc bounds them from the port alone. A
# delay given against the mean clock arrival would add that arrival (about 2.3 ns) to the bound.

# Test pins reach registers of both clocks
set shared_test_inputs [get_ports {test_mode scan_enable}]
set_input_delay {*}$core_clock -max $core_test_budget $shared_test_inputs
set_input_delay {*}$core_clock -min 0.0 $shared_test_inputs
set_input_delay {*}$fabric_clock -max $fabric_test_budget -add_delay $shared_test_inputs
set_input_delay {*}$fabric_clock -min 0.0 -add_delay $shared_test_inputs

# Scan chains 0 to 14 run on clk_core, chain 15 on clk_fabric
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max $fabric_test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max $fabric_test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[15]}]
