# Before global routing: signal layers and the share of each kept back for the detailed router
# Estimates from the extraction rules, where the layout tool has them
if {[info exists ::env(ESTIMATE_HOOK)]} { source $::env(ESTIMATE_HOOK) }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The vertical layers are the scarce ones, because every north-south wire passes beside the macro columns, which
# block Metal1 to Metal4. Metal2 keeps back a fifth for the cells' pin access and Metal4 the platform's 0.05. With
# 0.65 and 0.15 on them the global route overflowed by 45,000 tracks in the spine, and with 0.2 and 0.1 by 2,700.
# The horizontal layers keep back 0.15 and 0.1. At 0.4 and 0.15 they held 2,300 of 3,800 tracks of overflow, along
# the strips and pair channels, where every gcell still had free tracks.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1

# Repair on the global routes aims 0.5 ns above zero. On the longest wires, the bank select into the prefetch FIFO,
# the extracted slow corner came out 1.0 ns later than the global-route estimate, and the ECO closes the rest.
set ::env(SETUP_SLACK_MARGIN) 0.5
