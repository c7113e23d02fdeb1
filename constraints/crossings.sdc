# Clock-domain crossings of ist_top: the two packet FIFOs and the synchronizers

# Synchronizers: Gray pointers of both packet FIFOs and the flags of the reset handshake
# Each bit comes from a register of the other clock into the first flop of an ist_sync, so only its wire is bounded, and hold is not checked.
set synchronizer_inputs [get_pins *_sync.stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# Ingress FIFO storage: written on clk_fabric, read by the core side
# A word is read only after its write pointer has crossed the synchronizer, two clk_core edges after the write, so the read path is bounded, not timed.
set ingress_storage [get_cells *.u_ingress.storage*]
set_max_delay $crossing_bound -ignore_clock_latency -from $ingress_storage -to [get_clocks clk_core]
set_false_path -hold -from $ingress_storage -to [get_clocks clk_core]

# Egress FIFO storage: written on clk_core, read by the fabric side
# Likewise, a word is read two clk_fabric edges after its write pointer has crossed.
set egress_storage [get_cells *.u_egress.storage*]
set_max_delay $crossing_bound -ignore_clock_latency -from $egress_storage -to [get_clocks clk_fabric]
set_false_path -hold -from $egress_storage -to [get_clocks clk_fabric]
