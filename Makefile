# Pitlochry-IST

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,

# Kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
KIT_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_WIRE_RC = $(PLATFORM_DIR)/setRC.tcl

# Design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC = constraints/synthesis.sdc
LAYOUT_SDC = constraints/layout.sdc
MODE_SDCS = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
SDC_FILES = $(wildcard constraints/*.sdc)

# Build folders
FLOW_BUILD = build/flow
STAMPS = $(FLOW_BUILD)/stamps
RESULTS = $(FLOW_BUILD)/results
SYNTH_WORK = $(FLOW_BUILD)/synth
LAYOUT_WORK = $(FLOW_BUILD)/orfs
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/ist_top/base

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so stages rebuild on content, not on file dates.
# $(call stamp,inputs,settings)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# $(call save_def,odb,def)
define save_def
	@mkdir -p $(RESULTS)
	echo 'read_db $(1); write_def $(2)' > $(FLOW_BUILD)/save_def.tcl
	$(call layout_script,$(FLOW_BUILD)/save_def.tcl,$(FLOW_BUILD)/save_def.log)
endef

# ---------------------------------------------------------------- synthesis
.PHONY: synth
synth: $(RESULTS)/synth.v

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(RTL_FILES) $(SYNTH_DONT_USE))

$(RESULTS)/synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_WORK) $(RESULTS)
	$(call synthesize,$(SYNTH_WORK),$(SYNTH_SDC),$(RTL_FILES))
	cp $(SYNTH_WORK)/synth.v $@
	cat $(SYNTH_WORK)/summary.txt

# ---------------------------------------------------------------- floorplan: outline, pins, scan swap, macros, rows, grid
.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.def

FLOORPLAN_SCRIPTS = flow/config.mk flow/post_floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/grid.tcl flow/supply_pins.tcl

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(SDC_FILES),)

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.hash $(RESULTS)/synth.v
	@mkdir -p $(LAYOUT_RESULTS)
	cp $(RESULTS)/synth.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call save_def,$(LAYOUT_RESULTS)/2_floorplan.odb,$@)

# ---------------------------------------------------------------- placement: first placement and scan stitch, pins, global and detailed placement
.PHONY: place
place: $(RESULTS)/3_place.def

PLACE_SCRIPTS = flow/config.mk flow/regions.tcl flow/scan_stitch.tcl

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,$< $(PLACE_SCRIPTS),)

$(RESULTS)/3_place.def: $(STAMPS)/place.hash $(RESULTS)/2_floorplan.def
	$(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_def,$(LAYOUT_RESULTS)/3_place.odb,$@)

# ---------------------------------------------------------------- timing repair on the placement
.PHONY: repair
repair: $(RESULTS)/placed.def

REPAIR_SCRIPTS = flow/config.mk flow/report_placed.tcl

$(STAMPS)/repair.hash: $(STAMPS)/place.hash FORCE
	$(call stamp,$< $(REPAIR_SCRIPTS),)

$(RESULTS)/placed.def: $(STAMPS)/repair.hash $(RESULTS)/3_place.def
	$(LAYOUT_MAKE) do-3_6_place_repair_timing
	$(call save_def,$(LAYOUT_RESULTS)/3_6_place_repair_timing.odb,$@)
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt
	cp $(LAYOUT_WORK)/reports/ihp-sg13g2/ist_top/base/3_6_* $(FLOW_BUILD)/

# ---------------------------------------------------------------- checks of the placed design
PLACED_ODB = $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb

# Every mode's constraints match the design and leave no endpoint untimed; macros are legal and supplies connected
.PHONY: layout-checks
layout-checks: $(RESULTS)/placed.def
	@for mode in $(MODE_SDCS); do \
	  log=$(FLOW_BUILD)/checks_$$(basename $$mode .sdc).log; \
	  CHECK_LIBS='$(KIT_SLOW_LIBS)' CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$$mode CHECK_REPORT=$${log%.log}.rpt \
	    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/checks.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  if grep -E '$(LAYOUT_UNMATCHED)' $$log; then echo "$$mode names objects that match nothing"; exit 1; fi; \
	  echo "$$mode: constraints, macros and supplies checked"; \
	done

# Placed netlist
$(RESULTS)/placed.v: $(RESULTS)/placed.def
	echo 'read_db $(PLACED_ODB); write_verilog $@' > $(FLOW_BUILD)/write_netlist.tcl
	$(call layout_script,$(FLOW_BUILD)/write_netlist.tcl,$(FLOW_BUILD)/write_netlist.log)

# The placed netlist against the RTL
EQUIVALENCE_WORK = $(FLOW_BUILD)/equivalence
.PHONY: equivalence
equivalence: $(EQUIVALENCE_WORK)/passed

$(EQUIVALENCE_WORK)/passed: $(RESULTS)/placed.v
	rm -rf $(EQUIVALENCE_WORK)
	mkdir -p $(EQUIVALENCE_WORK)/inputs
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r",\s*scan_out\)", ")", re.sub(r",\s*scan_out,", ",", text, count=1), count=1); \
	  open(sys.argv[2], "w").write(text.replace("output [15:0] scan_out;", "wire [15:0] scan_out;"))' \
	  $(RESULTS)/placed.v $(EQUIVALENCE_WORK)/inputs/placed.v
	$(call equivalence,$(EQUIVALENCE_WORK),$(RTL_FILES))
	touch $@

# Constraints and taps of the placed design before routing
.PHONY: signoff-early
signoff-early: $(RESULTS)/placed.def
	signoff run signoff/ist_top.toml --early $(RESULTS)/placed.def

# Floorplan and scan targets
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(RESULTS)/placed.def
	python3 scripts/check_floorplan.py --placed $(RESULTS)/placed.def --floorplan $(RESULTS)/2_floorplan.def \
	  --lef $(KIT_CELL_LEFS) --summary $(FLOW_BUILD)/floorplan_summary.json

# Passes only if the check finds the faults planted in the bad summary
test-check-floorplan:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --summary tests/cases/floorplan_faults.json > $(FLOW_BUILD)/floorplan_faults.log; then \
	  cat $(FLOW_BUILD)/floorplan_faults.log; echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@for fault in "banks 2 and 3 do not face each other" "pin ch0_chain_in[5] is on the north edge" \
	  "chain 9 ends on a synchronizer's first stage" "15 scan chains, not 16"; do \
	  grep -qF "$$fault" $(FLOW_BUILD)/floorplan_faults.log || { cat $(FLOW_BUILD)/floorplan_faults.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the floorplan check found every planted fault"

# Flops behind clock gates
.PHONY: gating-share test-gating-share
gating-share: $(RESULTS)/placed.v
	python3 scripts/gating_share.py $< | tee $(FLOW_BUILD)/gating_share.txt

# Passes only if the check fails on a netlist with a free-running register group and names that group
test-gating-share:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/gating_share.py tests/cases/gating_ungated.v > $(FLOW_BUILD)/gating_ungated.log; then \
	  cat $(FLOW_BUILD)/gating_ungated.log; echo "the gating check passed a netlist with a free-running group"; exit 1; fi
	@grep -qE '^ +4  u_timer$$' $(FLOW_BUILD)/gating_ungated.log || { cat $(FLOW_BUILD)/gating_ungated.log; echo "missed: u_timer"; exit 1; }
	@echo "the gating check found the free-running group"

# Picture of the placed layout
.PHONY: image
image: $(FLOW_BUILD)/placed.png

$(FLOW_BUILD)/placed.png: $(RESULTS)/placed.def
	LEF_FILES='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1

# ---------------------------------------------------------------- CI
.PHONY: ci-flow
ci-flow:
	$(MAKE) repair
	$(MAKE) layout-checks
	$(MAKE) equivalence
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) gating-share
	$(MAKE) test-gating-share

# Everything the flow made, but the status note
.PHONY: clean-flow
clean-flow:
	find $(FLOW_BUILD) -mindepth 1 -maxdepth 1 ! -name STATUS.md -exec rm -rf {} +
