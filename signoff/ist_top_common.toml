# Macros, scan and crossings of ist_top, shared by the sign-off of every configuration
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement; the RTL ties scan_out low"

# Crossings in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.u_ingress.write_gray", "u_packet_port.u_ingress.read_gray", "u_packet_port.u_egress.write_gray", "u_packet_port.u_egress.read_gray", "u_packet_port.u_core_link.alive", "u_packet_port.u_core_link.up", "u_packet_port.u_fabric_link.alive", "u_packet_port.u_fabric_link.up"]
reason = "Gray-coded FIFO pointers and the reset handshake flags of the packet port, each into a two-flop ist_sync"

[[crossing]]
scheme = "qualified"
from = ["u_packet_port.u_ingress.storage", "u_packet_port.u_egress.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a two-flop synchronizer (ist_core_reset, ist_reset_sync); their OR clears isolation only when both domains are reset"

# Test modes
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["capture", "shift"]
reason = "in test mode each domain's reset comes straight from its port past the synchronizer, so that shifting never resets a domain; the tester holds the resets static while the clocks run"

[decks]
# The kit's extra rules run on one core each and took over half an hour on this die; a release of over 10,000
# cells leaves them out too
extra_rules = false
