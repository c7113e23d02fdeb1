# The version 3 change on release 2.0's routed database, shared by the sign-off of both speed grades. The sources
# Release 2.1 only: it builds and signs off from commit 344926a, whose sources are version 2 with the patches of eco/,
# and is no part of this tree's build or CI.
# are release 2.0's with the patches of eco/ applied, and synth is the synthesis of the patched RTL, which
# equivalence compares with.
[files]
synth = "build/change/synth/synth.v"
def = "build/change/results/final.def"
gds = "build/change/results/final.gds"

# A metal-only change: spare cells of release 2.0 are wired in, and nothing else of the base moves
[frozen]
start = "build/flow/results/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = """base_layers holds every cell of release 2.0 to its master, name and place, fill cells too, so that the \
change needs new masks for Metal1 to Metal5 and their vias alone. pins, pin_order, outline and ports keep the block a \
drop-in for release 2.0's place in the SoC floorplan. TopMetal1, TopMetal2 and their vias carry only the supply grid, \
which the change leaves as it was. netlist, logic, placement and clock_tree are left out because the change rewires \
spare cells into the command unit's logic, its read path, a clock gate's enable and a scan chain."""

# Targets of the change: no cell added, removed, moved or resized; the nets that the router takes up again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
