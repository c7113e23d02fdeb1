# Traffic through the spine, the tracks it offers and the global-route overflow by zone, on the globally routed layout
SPINE_LAYOUT = $(RESULTS)/5_1_grt.def
SPINE_CONGESTION = $(LAYOUT_REPORTS)/congestion_post_recover_power.rpt

.PHONY: spine-report test-spine-report congestion-image

spine-report: $(SPINE_LAYOUT)
	set -o pipefail; python3 scripts/spine_report.py --def $(SPINE_LAYOUT) --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	  --congestion $(SPINE_CONGESTION) --json $(FLOW_BUILD)/spine_report.json | tee $(FLOW_BUILD)/spine_report.txt

# Passes only if the report stops on a DEF that lost one of its components
test-spine-report:
	@mkdir -p $(FLOW_BUILD)
	@if python3 scripts/spine_report.py --def tests/cases/spine_truncated.def --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	  > $(FLOW_BUILD)/spine_truncated.log 2>&1; then \
	  cat $(FLOW_BUILD)/spine_truncated.log; echo "the spine report read a truncated DEF"; exit 1; fi
	@grep -qF "COMPONENTS declares 4 entries and holds 3" $(FLOW_BUILD)/spine_truncated.log \
	  || { cat $(FLOW_BUILD)/spine_truncated.log; echo "missed: the lost component"; exit 1; }
	@echo "the spine report stopped on the truncated DEF"

# Congestion picture: OpenROAD's own global route of the same layout, with the flow's layer settings
congestion-image: $(FLOW_BUILD)/congestion.png

$(FLOW_BUILD)/congestion.png: $(SPINE_LAYOUT) scripts/congestion_image.tcl flow/route_setup.tcl
	LEF_FILES='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ PROJECT_DIR=$(CURDIR) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(THREADS) scripts/congestion_image.tcl > $(FLOW_BUILD)/congestion_image.log 2>&1
