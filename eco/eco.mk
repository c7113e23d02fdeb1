# Release 1.2: the test outcome flags, made as a functional ECO on release 1.1's routed database

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_SOURCES = $(shell git ls-files rtl model tb tests/cases tests/model design.json 2>/dev/null || find rtl model tb tests/cases tests/model design.json -type f)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Patched sources
# The frozen sources are copied and patched, the case files are written again by the patched model, and the design
# description names the copies, with the bench's new run added.
.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO_STAMPS)/src.hash: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/design.py,)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/cases.log
	python3 eco/design.py design.json $(ECO_SRC) > $@

# Synthesis of the patched RTL, which the equivalence check of the ECO's sign-off compares against
.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/synth.v

$(ECO_STAMPS)/synth.hash: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES),$(SYNTH_DONT_USE))

$(ECO_BUILD)/synth/synth.v: $(ECO_STAMPS)/synth.hash $(ECO_SRC)/design.json
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,$(ECO_BUILD)/synth,$(SYNTH_SDC),$(ECO_RTL_FILES))

# Project checks and hand-off views of the ECO database
-include eco/checks.mk eco/handoff.mk

# Layout: the change as a script on release 1.1's final database, whose GDS and final report then follow in a flow
# variant of its own
ECO_LAYOUT = $(LAYOUT_WORK)/results/ihp-sg13g2/ist_top/eco12
ECO_RESULTS_DIR = $(ECO_BUILD)/results
ECO_LAYOUT_SCRIPTS = eco/outcome.tcl flow/route_setup.tcl flow/extract_view.tcl flow/spef_scale.py flow/report_timing.tcl \
	flow/clock_report.tcl scripts/gds_pins.py tools/estimate_rules.tcl

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS_DIR)/final.def

$(ECO_STAMPS)/layout.hash: $(RESULTS)/final.def FORCE
	$(call stamp,eco/rtl.patch $(ECO_LAYOUT_SCRIPTS) $(RESULTS)/final.def $(RESULTS)/scan_chains.txt,)

# $(call eco_env,layout folder,report folder): what the ECO script reads
eco_env = ECO_ODB=$(RESULTS)/final.odb ECO_SDC=$(LAYOUT_RESULTS)/6_final.sdc ECO_CHAINS=$(RESULTS)/scan_chains.txt \
	  ECO_OUT=$(1) ECO_BUILD=$(2) ECO_LIBS_SLOW='$(KIT_SLOW_LIBS)' ECO_LIBS_FAST='$(KIT_FAST_LIBS)' \
	  ECO_RULES=$(RC_RULES) ECO_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' ECO_THREADS=$(THREADS) ECO_WIRE_RC=$(KIT_WIRE_RC) \
	  ESTIMATE_HOOK=$(CURDIR)/tools/estimate_rules.tcl ESTIMATE_RULES=$(RC_RULES) \
	  PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

$(ECO_RESULTS_DIR)/final.def: $(ECO_STAMPS)/layout.hash $(RESULTS)/final.def
	rm -rf $(ECO_LAYOUT) $(ECO_RESULTS_DIR)
	mkdir -p $(ECO_LAYOUT) $(ECO_RESULTS_DIR)
	$(call eco_env,$(ECO_LAYOUT),$(ECO_BUILD)) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) eco/outcome.tcl \
	  > $(ECO_BUILD)/eco.log 2>&1 || { tail -n 30 $(ECO_BUILD)/eco.log; exit 1; }
	$(LAYOUT_MAKE) FLOW_VARIANT=eco12 do-6_report
	$(LAYOUT_MAKE) FLOW_VARIANT=eco12 do-gds
	cp $(ECO_LAYOUT)/6_final.odb $(ECO_RESULTS_DIR)/final.odb
	cp $(ECO_LAYOUT)/scan_chains.txt $(ECO_RESULTS_DIR)/scan_chains.txt
	python3 scripts/gds_pins.py $(ECO_LAYOUT)/6_final.gds $(ECO_RESULTS_DIR)/final.gds
	echo 'read_db $(ECO_RESULTS_DIR)/final.odb; write_verilog $(ECO_RESULTS_DIR)/final.v' > $(ECO_BUILD)/write_netlist.tcl
	$(call layout_script,$(ECO_BUILD)/write_netlist.tcl,$(ECO_BUILD)/write_netlist.log)
	cp $(ECO_LAYOUT)/6_final.def $@
	cat $(ECO_BUILD)/eco.txt

# The ECO script's own check of the new flops' clock slew, seen failing: with the flags clocked straight from their
# gate, as in the first layout of the change, the script must stop on that check.
ECO_FAULT = $(ECO_BUILD)/fault_clock
.PHONY: test-eco-clock-slew
test-eco-clock-slew: $(RESULTS)/final.def
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)
	cp eco/outcome.tcl $(ECO_FAULT)/outcome.tcl
	patch -s $(ECO_FAULT)/outcome.tcl < tests/cases/eco_clock_direct.patch
	@if $(call eco_env,$(ECO_FAULT),$(ECO_FAULT)) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) $(ECO_FAULT)/outcome.tcl \
	  > $(ECO_FAULT)/eco.log 2>&1; then echo "the ECO passed with the flags clocked straight from their gate"; exit 1; fi
	@grep "clock slew at the new flops" $(ECO_FAULT)/eco.log \
	  || { tail -n 20 $(ECO_FAULT)/eco.log; echo "the ECO failed, but not on the clock slew of the new flops"; exit 1; }
	@echo "the ECO's clock slew check stopped the layout with the flags clocked straight from their gate"
ECO_SIGNOFF_CHECKS += test-eco-clock-slew

# Picture of the ECO's final layout
$(ECO_BUILD)/routed.png: $(ECO_RESULTS_DIR)/final.def flow/image.tcl
	LEF_FILES='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIRES=0 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(ECO_BUILD)/image_routed.log 2>&1

# The strip of the placement that holds the ECO's new cells, coloured by kind over release 1.1's cells
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco_cells.png
$(ECO_BUILD)/eco_cells.png: $(ECO_RESULTS_DIR)/final.def $(RESULTS)/final.def eco/picture.py scripts/placement_units.py
	$(PYTHON_EXE) eco/picture.py --start $(RESULTS)/final.def --def $(ECO_RESULTS_DIR)/final.def --lef $(KIT_CELL_LEFS) \
	  --output $@

# Everything that the ECO's sign-off and checks read
.PHONY: eco-inputs
eco-inputs: $(ECO_RESULTS_DIR)/final.def $(ECO_BUILD)/synth/synth.v eco-handoff $(ECO_BUILD)/routed.png \
	$(ECO_BUILD)/eco_cells.png
