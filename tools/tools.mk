# Tools behind the project's make targets: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)
THREADS ?= 8

# Synthesis
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
define synthesize
	THREADS=$(THREADS) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIBERTY='$(KIT_SLOW_LIBS)' \
	TECH_LEF=$(KIT_TECH_LEF) CELL_LEFS='$(KIT_CELL_LEFS)' WIRE_RC=$(KIT_WIRE_RC) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
	grep -h 'SEQ-011' $(1)/synth.log || true
endef

# Layout: the ORFS flow with laypnr in place of openroad
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(LAYOUT_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
	ESTIMATE_HOOK=$(CURDIR)/tools/estimate_rules.tcl ESTIMATE_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# Clock tree options of laypnr's own. They replace the flow's CTS_* settings, so the fanout limit of 8 is given again.
# Without -max_slew the leaves aim at the library's pace (83.6 ps at the slow corner), well inside the specification's
# 150 ps at typical, and the tree put an inverter pair and two or three leaves behind every inferred gate.
# -sink_clustering_max_diameter keeps each leaf's loads within 200 um, because a leaf spread over a wider box left
# register clock pins over 400 um from their driver.
# -no_inverters keeps the tree to buffers. On release 1.0's placement the tree builder took inverters (its log lacks
# CTS-0934, which it writes when it keeps to the buffer family) and built 4,038 cells with a pair behind most inferred
# gates; with buffers alone the same placement got 2,142 cells, and the same RTL or floorplan alone got about 2,100.
LAYOUT_CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 200 -max_slew 0.15 -no_inverters

# A laypnr session on its own: $(call layout_script,script,log)
define layout_script
	$(LAYOUT_EXE) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# Global-route messages that give the overflow, the last of them after repair
LAYOUT_OVERFLOW = overflow|GRT-0012|GRT-9010

# Messages of a layout session that name an object of the constraints that matches nothing
LAYOUT_UNMATCHED = STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471|STA-0472|STA-0473|not found\.

# Equivalence: the placed netlist against the RTL, in the real folder below the build link
# The reference and the netlist leave out scan_out, which the RTL ties low and the stitched chains drive.
define equivalence
	gatesyn ref --top ist_top --threads $(THREADS) $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/inputs/reference.v $(2) > $(1)/reference.log 2>&1 || { tail -n 30 $(1)/reference.log; exit 1; }
	cp -r $(SYNTH_WORK)/hints $(1)/inputs/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(KIT_SLOW_LIBS),'$(lib)'))|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > check.log 2>&1 || { tail -n 40 check.log; exit 1; }
	tail -n 5 $(1)/check.log
endef
