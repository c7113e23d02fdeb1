# The filled view: the final routed database with the block's own fill in its GDS, shared by the sign-off of both
# speed grades. The fill stage saves the database that it read, and synthesis is the layout's.
[files]
synth = "build/flow/results/synth.v"
def = "build/fill/results/final.def"
gds = "build/fill/results/final.gds"

# The fill is drawn into the GDS alone, so the fill stage's database must equal the layout's in full
[frozen]
start = "build/flow/results/final.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
reason = """The fill is floating metal and front-end fill in the GDS alone, because the sign-off extraction counts no \
fill that the database holds (runs/022). The database must therefore be the layout's exactly: netlist and placement \
because the fill changes no cell or connection, base_layers because no cell is added, swapped or moved, pins, \
pin_order, outline and ports because the block stays a drop-in for the layout's place in the SoC floorplan, and \
every routing and via layer because the fill leaves the signal wiring and the supply grid as they were."""

# Targets of the fill: nothing of the layout changes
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
max = 0
