# Release 2.1: version 3 as a metal-only change of release 2.0's routed database
# Release 2.1 only: it builds and signs off from commit 344926a, whose sources are version 2 with the patches of eco/,
# and is no part of this tree's build or CI.

CHANGE_BUILD = build/change
CHANGE_SRC = $(CHANGE_BUILD)/src
CHANGE_STAMPS = $(CHANGE_BUILD)/stamps
CHANGE_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch eco/cases.patch)
CHANGE_SOURCES = $(shell git ls-files rtl model tb tests/cases tests/model design.json 2>/dev/null || find rtl model tb tests/cases tests/model design.json -type f)
CHANGE_RTL_FILES = $(addprefix $(CHANGE_SRC)/,$(RTL_FILES))

# Patched sources
# The frozen sources are copied and patched, the case files are written again by the patched model, and the design
# description names the copies.
.PHONY: change-src
change-src: $(CHANGE_SRC)/design.json

$(CHANGE_STAMPS)/src.hash: FORCE
	$(call stamp,$(CHANGE_SOURCES) $(CHANGE_PATCHES) eco/design.py,)

$(CHANGE_SRC)/design.json: $(CHANGE_STAMPS)/src.hash
	rm -rf $(CHANGE_SRC)
	mkdir -p $(CHANGE_SRC)
	tar cf - $(CHANGE_SOURCES) | tar xf - -C $(CHANGE_SRC)
	for patch in $(CHANGE_PATCHES); do patch -s -p1 -d $(CHANGE_SRC) < $$patch || exit 1; done
	python3 $(CHANGE_SRC)/model/gen_cases.py > $(CHANGE_BUILD)/cases.log
	python3 eco/design.py design.json $(CHANGE_SRC) > $@

# The 133 MHz grade's description of the patched sources
$(CHANGE_BUILD)/grade133/design.json: $(CHANGE_SRC)/design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< $@

# Synthesis of the patched RTL, which the equivalence check of the change's sign-off compares against
.PHONY: change-synth
change-synth: $(CHANGE_BUILD)/synth/synth.v

$(CHANGE_STAMPS)/synth.hash: $(CHANGE_SRC)/design.json FORCE
	$(call stamp,$(CHANGE_RTL_FILES) tools/synth.tcl $(SDC_FILES),$(SYNTH_DONT_USE))

$(CHANGE_BUILD)/synth/synth.v: $(CHANGE_STAMPS)/synth.hash $(CHANGE_SRC)/design.json
	rm -rf $(CHANGE_BUILD)/synth
	mkdir -p $(CHANGE_BUILD)/synth
	$(call synthesize,$(CHANGE_BUILD)/synth,$(SYNTH_SDC),$(CHANGE_RTL_FILES))

# Layout: the change as a script on release 2.0's final database, whose final report and GDS then follow in a flow
# variant of its own
CHANGE_LAYOUT = $(LAYOUT_WORK)/results/ihp-sg13g2/ist_top/v3
CHANGE_RESULTS = $(CHANGE_BUILD)/results
CHANGE_SCRIPTS = eco/abandoned.tcl eco/read_select.py flow/route_setup.tcl flow/extract_view.tcl flow/spef_scale.py flow/report_timing.tcl \
	flow/clock_report.tcl scripts/gds_pins.py tools/estimate_rules.tcl

.PHONY: change-layout
change-layout: $(CHANGE_RESULTS)/final.def

$(CHANGE_STAMPS)/layout.hash: $(RESULTS)/final.def FORCE
	$(call stamp,$(CHANGE_SCRIPTS) $(RESULTS)/final.def $(RESULTS)/scan_chains.txt,$(LAYOUT_EXE))

$(CHANGE_RESULTS)/final.def: $(CHANGE_STAMPS)/layout.hash $(RESULTS)/final.def
	rm -rf $(CHANGE_LAYOUT) $(CHANGE_RESULTS)
	mkdir -p $(CHANGE_LAYOUT) $(CHANGE_RESULTS)
	CHANGE_ODB=$(RESULTS)/final.odb CHANGE_SDC=$(ECO_RESULTS)/6_1_fill.sdc CHANGE_CHAINS=$(RESULTS)/scan_chains.txt \
	  CHANGE_OUT=$(CHANGE_LAYOUT) CHANGE_BUILD=$(CHANGE_BUILD) CHANGE_LIBS_SLOW='$(KIT_SLOW_LIBS)' \
	  CHANGE_LIBS_FAST='$(KIT_FAST_LIBS)' CHANGE_RULES=$(RC_RULES) CHANGE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' \
	  CHANGE_THREADS=$(THREADS) CHANGE_WIRE_RC=$(KIT_WIRE_RC) ESTIMATE_HOOK=$(CURDIR)/tools/estimate_rules.tcl \
	  ESTIMATE_RULES=$(RC_RULES) PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) eco/abandoned.tcl > $(CHANGE_BUILD)/change.log 2>&1 \
	  || { tail -n 30 $(CHANGE_BUILD)/change.log; exit 1; }
	$(LAYOUT_MAKE) FLOW_VARIANT=v3 do-6_report
	$(LAYOUT_MAKE) FLOW_VARIANT=v3 do-gds
	cp $(CHANGE_LAYOUT)/6_final.odb $(CHANGE_RESULTS)/final.odb
	cp $(CHANGE_LAYOUT)/scan_chains.txt $(CHANGE_LAYOUT)/used_spares.txt $(CHANGE_RESULTS)/
	python3 scripts/gds_pins.py $(CHANGE_LAYOUT)/6_final.gds $(CHANGE_RESULTS)/final.gds
	echo 'read_db $(CHANGE_RESULTS)/final.odb; write_verilog $(CHANGE_RESULTS)/final.v' > $(CHANGE_BUILD)/write_netlist.tcl
	$(call layout_script,$(CHANGE_BUILD)/write_netlist.tcl,$(CHANGE_BUILD)/write_netlist.log)
	cp $(CHANGE_LAYOUT)/6_final.def $@
	cat $(CHANGE_BUILD)/change.txt

# Layer comparison with release 2.0's GDS
-include eco/layers.mk

# The used spares over release 2.0's placement
.PHONY: change-picture
change-picture: $(CHANGE_BUILD)/change_spares.png
$(CHANGE_BUILD)/change_spares.png: $(CHANGE_RESULTS)/final.def $(RESULTS)/final.def eco/picture.py scripts/placement_units.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) eco/picture.py --def $(RESULTS)/final.def --used $(CHANGE_RESULTS)/used_spares.txt \
	  --lef $(KIT_CELL_LEFS) --output $@

# Lock, design description and bench of both configurations of the change, with the patched sources
.PHONY: change-function
change-function: $(CHANGE_SRC)/design.json $(CHANGE_BUILD)/grade133/design.json
	python3 -m pytest -q -p no:cacheprovider $(CHANGE_SRC)/tests/model
	signoff run signoff/ist_top_eco.toml --only lock,design,bench --out build/signoff/change-function -j $(THREADS)
	signoff run signoff/ist_top_eco_133.toml --only lock,design,bench --out build/signoff/change-function-133 -j $(THREADS)

# Everything that the change's sign-off and checks read
.PHONY: change-inputs
change-inputs: $(CHANGE_RESULTS)/final.def $(CHANGE_BUILD)/synth/synth.v change-handoff $(CHANGE_BUILD)/change_spares.png \
	$(CHANGE_BUILD)/grade133/design.json
CHANGE_SIGNOFF_CHECKS += layer-compare test-layer-compare

# Project checks and hand-off views of the change
-include eco/checks.mk eco/handoff.mk

# The chain tracer counts the used spare flops on their chain only when told of them: passes only if it fails on the
# change's netlist without the used list, and on a used list without the flops
.PHONY: test-check-chains-used
test-check-chains-used: $(CHANGE_HANDOFF)/ist_top.v
	@mkdir -p $(CHANGE_BUILD)/checks
	@if python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) --shift constraints/shift.sdc \
	  --capture constraints/capture.sdc > $(CHANGE_BUILD)/checks/chains_unused.log; then \
	  cat $(CHANGE_BUILD)/checks/chains_unused.log; echo "the chain tracer passed used spare flops as spares on a chain"; exit 1; fi
	@grep -q '^FAIL 4 spare flops are on a chain' $(CHANGE_BUILD)/checks/chains_unused.log \
	  || { cat $(CHANGE_BUILD)/checks/chains_unused.log; echo "missed: the four used flops on chain 8"; exit 1; }
	@grep -v '_flop[01] ' $(CHANGE_RESULTS)/used_spares.txt > $(CHANGE_BUILD)/checks/used_without_flops.txt
	@if python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) --shift constraints/shift.sdc \
	  --capture constraints/capture.sdc --used $(CHANGE_BUILD)/checks/used_without_flops.txt \
	  > $(CHANGE_BUILD)/checks/chains_no_flops.log; then \
	  cat $(CHANGE_BUILD)/checks/chains_no_flops.log; echo "the chain tracer passed a used list without its flops"; exit 1; fi
	@grep -q 'the used list names no spare flop of the netlist' $(CHANGE_BUILD)/checks/chains_no_flops.log \
	  || { cat $(CHANGE_BUILD)/checks/chains_no_flops.log; echo "missed: the used list without flops"; exit 1; }
	@echo "the chain tracer refused the used flops without their list and a list without them"
CHANGE_SIGNOFF_CHECKS += test-check-chains-used
