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
KIT_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
KIT_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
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
# Layout settings count by section of flow/config.mk, named by the first word of its heading, so that a change to the
# settings of one stage rebuilds that stage and those after it.
# $(call stamp,inputs,settings,sections)
LAYOUT_CONFIG = flow/config.mk
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; $(foreach section,$(3),sed -n '/^# $(section)/,/^$$/p' $(LAYOUT_CONFIG);) } | sha256sum > $@.new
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

FLOORPLAN_SCRIPTS = flow/post_floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/grid.tcl flow/supply_pins.tcl flow/tracks.tcl

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(SDC_FILES),,Design SRAM Corners Floorplan)

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.hash $(RESULTS)/synth.v
	@mkdir -p $(LAYOUT_RESULTS)
	cp $(RESULTS)/synth.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call save_def,$(LAYOUT_RESULTS)/2_floorplan.odb,$@)

# ---------------------------------------------------------------- placement: first placement and scan stitch, pins, global and detailed placement
.PHONY: place
place: $(RESULTS)/3_place.def

PLACE_SCRIPTS = flow/regions.tcl flow/scan_stitch.tcl flow/drop_regions.tcl flow/scan_enable_tree.tcl flow/gate_copies.tcl \
	flow/spares.tcl flow/spare_list.tcl

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,$< $(PLACE_SCRIPTS),,Placement)

$(RESULTS)/3_place.def: $(STAMPS)/place.hash $(RESULTS)/2_floorplan.def
	$(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call save_def,$(LAYOUT_RESULTS)/3_place.odb,$@)

# ---------------------------------------------------------------- timing repair on the placement
.PHONY: repair
repair: $(RESULTS)/placed.def

REPAIR_SCRIPTS = flow/report_placed.tcl

$(STAMPS)/repair.hash: $(STAMPS)/place.hash FORCE
	$(call stamp,$< $(REPAIR_SCRIPTS),,Timing)

$(RESULTS)/placed.def: $(STAMPS)/repair.hash $(RESULTS)/3_place.def
	$(LAYOUT_MAKE) do-3_6_place_repair_timing
	$(call save_def,$(LAYOUT_RESULTS)/3_6_place_repair_timing.odb,$@)
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(RESULTS)/scan_chains.txt
	cp $(LAYOUT_WORK)/reports/ihp-sg13g2/ist_top/base/3_6_* $(FLOW_BUILD)/

# ---------------------------------------------------------------- clock tree: gates arranged, tree built, constraints read again, repair
.PHONY: cts
cts: $(RESULTS)/4_cts.def

LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/ihp-sg13g2/ist_top/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/ihp-sg13g2/ist_top/base
CTS_SCRIPTS = tools/estimate_rules.tcl flow/clock_tree.tcl flow/post_cts.tcl flow/clock_report.tcl flow/report_timing.tcl

$(STAMPS)/cts.hash: $(STAMPS)/repair.hash FORCE
	$(call stamp,$< $(CTS_SCRIPTS),$(LAYOUT_CTS_ARGS),Clock)

# The flow's clock tree step starts from 3_place.odb, so the repaired placement takes its place.
$(RESULTS)/4_cts.def: $(STAMPS)/cts.hash $(RESULTS)/placed.def
	cp $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_MAKE) do-4_1_cts do-4_cts
	$(call save_def,$(LAYOUT_RESULTS)/4_cts.odb,$@)
	cp $(LAYOUT_REPORTS)/4_clock.txt $(LAYOUT_REPORTS)/4_timing.txt $(FLOW_BUILD)/

# ---------------------------------------------------------------- global route: layers, antennas, repair at both corners
.PHONY: grt
grt: $(RESULTS)/5_1_grt.def

GRT_SCRIPTS = tools/estimate_rules.tcl flow/route_setup.tcl flow/post_grt.tcl flow/report_timing.tcl

$(STAMPS)/grt.hash: $(STAMPS)/cts.hash FORCE
	$(call stamp,$< $(GRT_SCRIPTS),,Global)

$(RESULTS)/5_1_grt.def: $(STAMPS)/grt.hash $(RESULTS)/4_cts.def
	$(LAYOUT_MAKE) do-5_1_grt
	$(call save_def,$(LAYOUT_RESULTS)/5_1_grt.odb,$@)
	cp $(LAYOUT_REPORTS)/5_1_timing.txt $(FLOW_BUILD)/
	grep -iE '$(LAYOUT_OVERFLOW)' $(LAYOUT_LOGS)/5_1_grt.log | tail -n 12 > $(FLOW_BUILD)/5_1_overflow.txt || true

# ---------------------------------------------------------------- detailed route, antennas, fill cells, final database and GDS
.PHONY: route
route: $(RESULTS)/routed.def

$(STAMPS)/route.hash: $(STAMPS)/grt.hash FORCE
	$(call stamp,$< flow/report_timing.tcl,,Detailed)

$(RESULTS)/routed.def: $(STAMPS)/route.hash $(RESULTS)/5_1_grt.def
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LAYOUT_MAKE) do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $@
	cp $(LAYOUT_RESULTS)/6_final.gds $(RESULTS)/routed.gds

# ---------------------------------------------------------------- ECO on the routed database
# The ECO writes its database as the fill step of a flow variant of its own, whose final report and GDS then follow.
.PHONY: eco final
eco final: $(RESULTS)/final.def

ECO_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/ist_top/eco
ECO_SCRIPTS = flow/eco.tcl flow/spef_scale.py flow/extract_view.tcl flow/route_setup.tcl flow/report_timing.tcl flow/clock_report.tcl scripts/gds_pins.py
# The flow's extraction rules hold one model, for the nominal process, so every corner is extracted with it.
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call stamp,$< $(ECO_SCRIPTS),,ECO)

$(RESULTS)/final.def: $(STAMPS)/eco.hash $(RESULTS)/routed.def
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	ECO_ODB=$(LAYOUT_RESULTS)/6_final.odb ECO_SDC=$(LAYOUT_RESULTS)/6_final.sdc ECO_OUT=$(ECO_RESULTS) \
	  ECO_LIBS_SLOW='$(KIT_SLOW_LIBS)' ECO_LIBS_FAST='$(KIT_FAST_LIBS)' \
	  ECO_RULES=$(RC_RULES) ECO_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' ECO_THREADS=$(THREADS) \
	  ECO_REPORT=$(FLOW_BUILD)/eco.txt ECO_WIRE_RC=$(KIT_WIRE_RC) PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/eco.log; exit 1; }
	$(LAYOUT_MAKE) FLOW_VARIANT=eco do-6_report
	$(LAYOUT_MAKE) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.odb $(RESULTS)/final.odb
	python3 scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds $(RESULTS)/final.gds
	cat $(FLOW_BUILD)/eco.txt

# ---------------------------------------------------------------- hand-off views
# GDS, abstract, a Liberty model and parasitics for each corner, the scan-inserted netlist with its chains, and
# the constraints of each mode as read on the final layout. Each corner's model is written in a session of its own.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
HANDOFF_GRADES = 120 133
KIT_LIBS_slow = $(KIT_SLOW_LIBS)
KIT_LIBS_typ = $(KIT_TYP_LIBS)
KIT_LIBS_fast = $(KIT_FAST_LIBS)
FILL_MASTERS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

.PHONY: handoff
handoff: $(HANDOFF)/ist_top.gds $(HANDOFF)/ist_top.lef $(HANDOFF)/ist_top.v $(HANDOFF)/ist_top_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ist_top_$(corner).lib $(HANDOFF)/ist_top_$(corner).spef) \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ist_top_$(grade)_$(mode).sdc)) \
	$(HANDOFF)/ist_top_spares.txt

# The GDS that DRC and LVS judged, with the SRAM cells merged
$(HANDOFF)/ist_top.gds: $(RESULTS)/final.def
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/final.gds $@

# Abstract: every layer that the layout uses is blocked over the whole block
$(HANDOFF)/ist_top.lef: $(RESULTS)/final.def
	@mkdir -p $(HANDOFF)
	echo 'read_db $(RESULTS)/final.odb; write_abstract_lef -bloat_occupied_layers $@' > $(HANDOFF)/abstract.tcl
	$(call layout_script,$(HANDOFF)/abstract.tcl,$(HANDOFF)/abstract.log)

# Scan-inserted, routed netlist without the fill cells, and its chains traced from scan_in to scan_out
$(HANDOFF)/ist_top.v: $(RESULTS)/final.def
	@mkdir -p $(HANDOFF)
	echo 'read_db $(RESULTS)/final.odb; write_verilog -remove_cells {$(FILL_MASTERS)} $@' > $(HANDOFF)/netlist.tcl
	$(call layout_script,$(HANDOFF)/netlist.tcl,$(HANDOFF)/netlist.log)

$(HANDOFF)/ist_top_chains.txt: $(HANDOFF)/ist_top.v scripts/chain_description.py constraints/shift.sdc constraints/capture.sdc
	python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc --output $@

# Spare cells of the final layout: group, instance, master and lower left corner in microns
$(HANDOFF)/ist_top_spares.txt: $(RESULTS)/final.def flow/spare_list.tcl
	@mkdir -p $(HANDOFF)
	echo 'read_db $(RESULTS)/final.odb; source flow/spare_list.tcl; write_spare_list $@' > $(HANDOFF)/spare_list.tcl
	$(call layout_script,$(HANDOFF)/spare_list.tcl,$(HANDOFF)/spare_list.log)

# Parasitics as sign-off extracts them: the kit's nominal rules for the typical corner, and every capacitance
# times 1.12 for the slow corner (max RC) and 0.88 for the fast one (min RC), with resistance unscaled.
# The extraction runs in OpenROAD from the DEF, because sign-off's parasitics come from that extractor and the
# layout tool's own extraction differs from them net by net.
SPEF_SCALE_slow = 1.12
SPEF_SCALE_fast = 0.88

$(HANDOFF)/ist_top_typ.spef: $(RESULTS)/final.def flow/extract_view.tcl
	@mkdir -p $(HANDOFF)
	VIEW_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' VIEW_DEF=$(RESULTS)/final.def VIEW_RULES=$(RC_RULES) VIEW_SPEF=$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract_view.tcl > $(HANDOFF)/extract.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/extract.log; exit 1; }

$(HANDOFF)/ist_top_slow.spef $(HANDOFF)/ist_top_fast.spef: $(HANDOFF)/ist_top_%.spef: $(HANDOFF)/ist_top_typ.spef flow/spef_scale.py
	python3 flow/spef_scale.py $< $@ $(SPEF_SCALE_$*)

# Timing model of each corner, on that corner's parasitics; its arcs do not depend on the grade's period
$(HANDOFF)/ist_top_%.lib: $(HANDOFF)/ist_top_%.spef $(RESULTS)/final.def flow/timing_view.tcl $(SDC_FILES)
	GRADE=133 VIEW_CORNER=$* VIEW_LIBS='$(KIT_LIBS_$*)' VIEW_ODB=$(RESULTS)/final.odb VIEW_SPEF=$< VIEW_SDC=constraints/func.sdc VIEW_LIB=$@ \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/timing_view.tcl > $(HANDOFF)/view_$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/view_$*.log; exit 1; }

# Constraints of each mode of each grade with the port budgets resolved against the final clock tree at the slow corner
define mode_sdc
$(HANDOFF)/ist_top_$(1)_$(2).sdc: $(HANDOFF)/ist_top_slow.spef flow/mode_sdc.tcl $(SDC_FILES)
	GRADE=$(1) VIEW_LIBS='$(KIT_SLOW_LIBS)' VIEW_ODB=$(RESULTS)/final.odb VIEW_SPEF=$$< VIEW_SDC=constraints/$(2).sdc \
	  VIEW_OUT=$$@ $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/mode_sdc.tcl > $(HANDOFF)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(grade),$(mode)))))

# ---------------------------------------------------------------- sign-off
# The 133 MHz grade's design description: design.json with clk_core at 7.5 ns
GRADE_DESIGN = build/grade133/design.json
$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< $@

# Every result is rebuilt where its inputs changed (a clean checkout builds all), then the sign-off command and the
# project's own checks run, all on the final database. The checks come from make fragments in scripts/, which may
# add their targets to SIGNOFF_CHECKS themselves. Each check runs even after another failed, and the target fails
# if any did. Their outputs are gathered in build/signoff_checks.txt.
SIGNOFF_CHECKS = check-floorplan test-check-floorplan gating-share test-gating-share clock-check test-clock-check
-include $(wildcard scripts/*.mk)

# The block's own fill on the final database
include eco/fill.mk

# Scan shift, reset, SRAM enables and power ratio, each with the test that shows it failing on a planted fault
ifneq ($(wildcard scripts/checks.mk),)
SIGNOFF_CHECKS += scan-shift test-scan-shift xprop-reset test-xprop-reset enable-counts test-enable-counts \
	power-ratio test-power-ratio enable-counts-133 power-ratio-133
endif

# SIGNOFF_FLAGS passes --record, which renews runs/signoff.csv, or --release, which applies the release bars.
# SIGNOFF_JOBS sign-offs run side by side, each on THREADS threads and with its own log; --record runs them one at
# a time, because every run of it rewrites runs/signoff.csv. The sign-off command stays on a line of its own, so
# that make -n prints it and does not run it.
SIGNOFF_LEVELS = ist_top ist_top_133 ist_top_fill ist_top_fill_133
SIGNOFF_JOBS ?= 1
SIGNOFF_LOGS = build/signoff_logs

.PHONY: signoff signoff-levels $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
signoff: $(RESULTS)/final.def handoff $(FLOW_BUILD)/routed.png $(GRADE_DESIGN) fill-inputs
	@rm -rf $(FLOW_BUILD)/signoff.failed build/signoff_checks.txt $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	git rev-parse --short HEAD > build/signoff_commit.txt; git status --porcelain --untracked-files=no >> build/signoff_commit.txt
	$(MAKE) --no-print-directory -j $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,$(SIGNOFF_JOBS)) signoff-levels
	@for level in $(SIGNOFF_LEVELS); do tail -n 1 $(SIGNOFF_LOGS)/$$level.log; done
	@for check in $(SIGNOFF_CHECKS) $(filter-out $(SIGNOFF_CHECKS),$(FILL_SIGNOFF_CHECKS)); do \
	  { echo "==== $$check"; $(MAKE) --no-print-directory CHECK_STAGE=final $$check 2>&1 \
	    || { echo "$$check failed"; touch $(FLOW_BUILD)/signoff.failed; }; } | tee -a build/signoff_checks.txt; \
	done
	@if [ -e $(FLOW_BUILD)/signoff.failed ]; then echo "sign-off or a check of the project failed"; exit 1; fi
	@echo "sign-off of the layout and the filled view at both grades and every check of the project passed"

signoff-levels: $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%:
	@echo "sign-off of $* started at $$(date -u +%H:%M:%S)"
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$*.log 2>&1 \
	  || touch $(FLOW_BUILD)/signoff.failed
	@echo "sign-off of $* ended at $$(date -u +%H:%M:%S): $$(tail -n 1 $(SIGNOFF_LOGS)/$*.log)"

# ---------------------------------------------------------------- checks of the placed design
PLACED_ODB = $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb

# The floorplan, gating and clock checks read the placement in CI and the final database in sign-off.
CHECK_STAGE ?= placed
STAGE_DEF = $(RESULTS)/$(CHECK_STAGE).def

# Every mode's constraints of both grades match the design and leave no endpoint untimed; macros are legal and
# supplies connected
.PHONY: layout-checks
layout-checks: $(RESULTS)/placed.def
	@for grade in $(HANDOFF_GRADES); do for mode in $(MODE_SDCS); do \
	  log=$(FLOW_BUILD)/checks_$${grade}_$$(basename $$mode .sdc).log; \
	  GRADE=$$grade CHECK_LIBS='$(KIT_SLOW_LIBS)' CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$$mode CHECK_REPORT=$${log%.log}.rpt \
	    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/checks.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  if grep -E '$(LAYOUT_UNMATCHED)' $$log; then echo "$$mode names objects that match nothing"; exit 1; fi; \
	  case $$grade-$$mode in *shift*) period=40;; 120-*) period=8.333;; 133-*) period=7.5;; esac; \
	  grep -q "clk_core period $$period ns" $$log || { echo "$$mode, $$grade MHz grade: clk_core is not at $$period ns"; exit 1; }; \
	  echo "$$mode, $$grade MHz grade: constraints, macros and supplies checked"; \
	done; done

# Passes only if the checks fail on shift constraints that hold scan_enable, which leaves its tree untimed
.PHONY: test-layout-checks
test-layout-checks: $(RESULTS)/placed.def
	@if GRADE=133 CHECK_LIBS='$(KIT_SLOW_LIBS)' CHECK_ODB=$(PLACED_ODB) CHECK_SDC=tests/cases/shift_enable_held.sdc \
	  CHECK_REPORT=$(FLOW_BUILD)/checks_held.rpt $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/checks.tcl \
	  > $(FLOW_BUILD)/checks_held.log 2>&1; then \
	  tail -n 30 $(FLOW_BUILD)/checks_held.log; echo "the layout checks passed a shift mode with scan_enable held"; exit 1; fi
	@grep -q 'No setup path from scan_enable to the [0-9]* scan enables' $(FLOW_BUILD)/checks_held.log \
	  || { tail -n 30 $(FLOW_BUILD)/checks_held.log; echo "missed: the untimed scan_enable tree"; exit 1; }
	@echo "the layout checks found the untimed scan_enable tree"

# Placed netlist
$(RESULTS)/placed.v: $(RESULTS)/placed.def
	echo 'read_db $(PLACED_ODB); write_verilog $@' > $(FLOW_BUILD)/write_netlist.tcl
	$(call layout_script,$(FLOW_BUILD)/write_netlist.tcl,$(FLOW_BUILD)/write_netlist.log)

# Final netlist
$(RESULTS)/final.v: $(RESULTS)/final.def
	echo 'read_db $(RESULTS)/final.odb; write_verilog $@' > $(FLOW_BUILD)/write_final_netlist.tcl
	$(call layout_script,$(FLOW_BUILD)/write_final_netlist.tcl,$(FLOW_BUILD)/write_final_netlist.log)

# Insertion delay and skew of each clock, and clock fanout, from the clock report of the final database
.PHONY: clock-check test-clock-check
clock-check: $(RESULTS)/final.def
	set -o pipefail; python3 scripts/clock_check.py $(FLOW_BUILD)/eco_clock.txt | tee $(FLOW_BUILD)/clock_check.txt

# Passes only if the check fails on a report that lacks a corner, has clock nets over the fanout limit and a macro
# clocked too little ahead of its capture registers
test-clock-check:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/clock_check.py tests/cases/clock_report_faults.txt > $(FLOW_BUILD)/clock_faults.log; then \
	  cat $(FLOW_BUILD)/clock_faults.log; echo "the clock check passed a report with planted faults"; exit 1; fi
	@for fault in "no latency line for clk_fabric at the fast corner" "clock fanout 11 on 3 nets" \
	  "root branches hold 4320 flops at the slow corner, the clocks 9866" "no tree cell count for clk_core" \
	  "u_fetch.u_bank3.u_macro is clocked 0.120 ns before its capture registers at the slow corner" \
	  "no fast-corner line for u_fetch.u_bank5.u_macro"; do \
	  grep -qF "$$fault" $(FLOW_BUILD)/clock_faults.log || { cat $(FLOW_BUILD)/clock_faults.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the clock check found every planted fault"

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

# Constraints and taps of the placed design before routing, for both grades
.PHONY: signoff-early
signoff-early: $(RESULTS)/placed.def $(GRADE_DESIGN)
	signoff run signoff/ist_top.toml --early $(RESULTS)/placed.def --out build/signoff/early
	signoff run signoff/ist_top_133.toml --early $(RESULTS)/placed.def --out build/signoff/early-133

# Floorplan and scan targets
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(STAGE_DEF)
	python3 scripts/check_floorplan.py --placed $(STAGE_DEF) --floorplan $(RESULTS)/2_floorplan.def \
	  --lef $(KIT_CELL_LEFS) --summary $(FLOW_BUILD)/floorplan_summary.json

# Passes only if the check finds the faults planted in the bad summary
test-check-floorplan:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/check_floorplan.py --summary tests/cases/floorplan_faults.json > $(FLOW_BUILD)/floorplan_faults.log; then \
	  cat $(FLOW_BUILD)/floorplan_faults.log; echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@for fault in "banks 2 and 3 do not face each other" "pin ch0_chain_in[5] is on the north edge" \
	  "chain 9 ends on a synchronizer's first stage" "15 scan chains, not 16" "utilization 56.1% is over 56.0%" \
	  "2 spare flops are on a scan chain"; do \
	  grep -qF "$$fault" $(FLOW_BUILD)/floorplan_faults.log || { cat $(FLOW_BUILD)/floorplan_faults.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the floorplan check found every planted fault"

# Flops behind clock gates
.PHONY: gating-share test-gating-share
gating-share: $(RESULTS)/$(CHECK_STAGE).v
	set -o pipefail; python3 scripts/gating_share.py $< | tee $(FLOW_BUILD)/gating_share.txt

# Passes only if the check fails on a netlist with a free-running register group and names that group, and fails on
# one whose spare flops would hide a shortfall if they were counted
test-gating-share:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/gating_share.py tests/cases/gating_ungated.v > $(FLOW_BUILD)/gating_ungated.log; then \
	  cat $(FLOW_BUILD)/gating_ungated.log; echo "the gating check passed a netlist with a free-running group"; exit 1; fi
	@grep -qE '^ +4  u_timer$$' $(FLOW_BUILD)/gating_ungated.log || { cat $(FLOW_BUILD)/gating_ungated.log; echo "missed: u_timer"; exit 1; }
	@if python3 scripts/gating_share.py tests/cases/spare_gating.v > $(FLOW_BUILD)/spare_gating.log; then \
	  cat $(FLOW_BUILD)/spare_gating.log; echo "the gating check counted the spare flops"; exit 1; fi
	@grep -qF 'spare flops 2 and spare clock gates 1, not counted' $(FLOW_BUILD)/spare_gating.log \
	  || { cat $(FLOW_BUILD)/spare_gating.log; echo "missed: the spare flops"; exit 1; }
	@echo "the gating check found the free-running group and left the spares out"

# Picture of the placed layout
.PHONY: image
image: $(FLOW_BUILD)/placed.png

$(FLOW_BUILD)/placed.png: $(RESULTS)/placed.def
	LEF_FILES='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1

# Picture of the final layout, with the cells and macros drawn and the wires left out
.PHONY: image-routed
image-routed: $(FLOW_BUILD)/routed.png

$(FLOW_BUILD)/routed.png: $(RESULTS)/final.def flow/image.tcl
	LEF_FILES='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIRES=0 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(FLOW_BUILD)/image_routed.log 2>&1

# ---------------------------------------------------------------- CI
.PHONY: ci-flow
ci-flow:
	$(MAKE) repair
	$(MAKE) reset-cone
	$(MAKE) layout-checks
	$(MAKE) test-layout-checks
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

# ---------------------------------------------------------------- model, bench and the CI entry point
.PHONY: cases test-model check-docs test-check-docs function function-133 ci

# Case files of the bench, from the reference model
cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# The project's reStructuredText documents parse without a warning
DOCS = $(sort $(wildcard doc/*.rst runs/*.rst tb/*.rst tools/*.rst))
check-docs:
	python3 scripts/check_docs.py $(DOCS)

test-check-docs:
	@mkdir -p build/checks
	@if python3 scripts/check_docs.py tests/cases/doc_faults.rst > build/checks/doc_faults.log 2>&1; then \
	  cat build/checks/doc_faults.log; echo "the document check passed a document with planted faults"; exit 1; fi
	@for f in 'Title underline too short' 'Unknown interpreted text role' 'emphasis start-string without end-string' \
	  'row 2 does not contain the same number of items'; do \
	  grep -q "$$f" build/checks/doc_faults.log || { cat build/checks/doc_faults.log; echo "missed: $$f"; exit 1; }; done
	@echo "the document check found each of the four planted faults"

# Lock, design description, bench, coverage and mutants, by the sign-off command
function:
	signoff run signoff/ist_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Lock, design description and bench of the 133 MHz grade, whose bench runs at its clk_core period
function-133: $(GRADE_DESIGN)
	signoff run signoff/ist_top_133.toml --only lock,design,bench --out build/signoff/function-133 -j $(THREADS)

# The test command of the README
ci:
	$(MAKE) test-model
	$(MAKE) check-docs test-check-docs
	$(MAKE) function
	$(MAKE) function-133
	$(MAKE) fill-function
	$(MAKE) test-fill-cases fill-extraction-case
	$(MAKE) ci-flow
	@echo "ci: model tests, the document check, sign-off function checks of both grades of the layout and the filled view, the fill stage's small cases and the flow through placement passed"
	@echo "7 passed, 0 failed"
