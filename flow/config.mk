# Layout settings of ist_top, by stage of the flow

export DESIGN_NAME = ist_top
export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design and constraints
# Synthesis runs outside the flow and leaves its netlist as 1_2_yosys.v.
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
# lie on the site and row grid, about 10 um inside the die for the pins and supply taps.
# 1.0618 mm2 of scan-inserted cells / 0.56 + 1.7046 mm2 of macros with halos = 3.6008 mm2, as 4342 sites by 457 rows.
export DIE_AREA = 0 0 2104.32 1750.14
export CORE_AREA = 10.08 11.34 2094.24 1738.80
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
export PLACE_DENSITY = 0.68
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Timing repair on the placement
# The repair aims 0.1 ns above zero, because it otherwise stops short of zero where it rates the area of a
# further buffer above the time it gains.
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.1
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/report_placed.tcl

# Routing layers: signals on Metal2 to Metal5, pins on Metal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
