# Layout settings of ist_top, by stage of the flow

# Design and constraints
# Synthesis runs outside the flow and leaves its netlist as 1_2_yosys.v.
export DESIGN_NAME = ist_top
export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(PROJECT_DIR)/build/flow/results/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/layout.sdc

# SRAM views come from the PDK, which holds all three sizes
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export LOAD_ADDITIONAL_FILES = 0

# Corners
# Setup at the slow corner, hold also at the fast one, where the SRAMs' fast view is their 1.32 V, -55 C file.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Floorplan
# The core holds the scan-inserted cells at 56% of the area that macros and halos leave free. The core edges
# lie on the site and row grid, about 10 um inside the die for the pins and supply taps. The aspect ratio is
# near the limit of 1.3, because every north-south wire between the strips must pass beside the macro columns,
# and the width gives the spine and side strips room for them.
# 0.9720 mm2 of scan-inserted cells / 0.56 + 1.7046 mm2 of macros with halos = 3.4404 mm2, as 4400 sites by 431 rows.
export DIE_AREA = 0 0 2132.16 1651.86
export CORE_AREA = 10.08 11.34 2122.08 1640.52
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/grid.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_pins.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# The placer spreads the cells to 58% at most. It judges congestion on the full track capacity, since the layer
# adjustments are set only for global routing, and at 62% it packed the scheduler's half of the spine so that
# global routing ended 582 tracks over, 385 of them vertical in the spine; at 58% it ended 143 over, 17 in the
# spine (record 015).
export PLACE_DENSITY = 0.58
# The hook before repair_design also builds scan_enable anew as a buffer tree of fanout 8 (flow/scan_enable_tree.tcl).
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/drop_regions.tcl
# The same hook places the spare groups and writes their list (flow/spares.tcl).
export SPARE_LIST = $(PROJECT_DIR)/build/flow/results/spares_placed.txt
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Timing repair on the placement
# The repair aims 0.1 ns above zero, because it otherwise stops short of zero where it rates the area of a
# further buffer above the time it gains.
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.1
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/report_placed.tcl

# Clock tree
# Root gates and SRAM leaves are arranged before the tree. Leaves drive at most 8 pins, the kit's fanout limit,
# and the tree builder keeps that limit up to the root without a set distance between buffers. The leaves aim at
# the specification's clock slew rather than the library's own pace, through the layout tool's options in tools/,
# which repeat the fanout limit, and the tree is built of buffers alone (record 013). Both the tree and the repairs
# after it estimate wires from the extraction rules.
# Timing repair waits for the constraints to be read again on the built tree. Hold is repaired to 0.05 ns above
# zero here and at global route. The constraints already hold sign-off's 0.05 ns of uncertainty and 5% derates, so
# the margin covers only what the estimate misses: with the extraction rules, the global-route estimate of each
# register's clock arrival at the fast corner came within 0.09 ns of the extracted one (1st to 99th percentile,
# 0.08 ns apart). The ECO repairs what is left on the extracted layout.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Global route
# Signals on Metal2 to Metal5, pins on Metal1. The layer adjustments are set just before global routing, so that
# the placer does not see them.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# Detailed route and fill
# Plain fill cells only, since the decap cells break Metal1 spacing (M1.b) in the kit's deck.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1
