include = "signoff/ist_top_eco.limits.toml"
design = "build/eco/src/design.json"

# Release 1.2: release 1.1's routed database with the test outcome flags added by ECO. The sources are release 1.1's
# with the patches of eco/ applied, and synth is the synthesis of the patched RTL, which equivalence compares with.
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
reason = "outside resets, asserted asynchronously and released through ist_reset_sync; their OR clears isolation only when both domains are reset"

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

# The change as an ECO on release 1.1's final database: the layout outside the new cells stays as it was
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_outcome_gate*", "u_command.outcome*"]
reason = """netlist and logic are left out because the change adds registers, gates and connections to the command \
unit's read path and to a scan chain. base_layers is left out because new cells stand in sites that fill held. No \
layer is held because the touched nets are routed again on Metal2 to Metal5, beside wires that keep their place. \
The clock tree gains the flags' clock gate on a free load of a clk_core leaf, the gate's leaf buffer, the eight \
flags behind it and the outcome clear on a free load of the command unit's gated leaf, which the except list names."""

# Targets of the ECO from its plan (record 017): the 68 cells of the change, buffers for the nets of release 1.1
# that it takes over the fanout limit and room for repair of the new paths, no cell of release 1.1 removed or
# moved, and the touched nets with the neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# Faults planted in the changed RTL, each of which the patched testbench must catch
[[fault]]
patch = "eco/faults/outcome_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_pass_fail_swapped.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_core_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_fabric_reset_clears.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_not_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_version_1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_wake_abort_sets.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_lost_clear_clears.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_clear_lost_on_set.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/outcome_status_shifted.patch"
fails = "bench"
