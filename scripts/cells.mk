# Cells of a layout by kind, count and area
CELLS_LAYOUT ?= $(RESULTS)/final.def
CELLS_STAGES = placement=$(RESULTS)/3_place.def placement_repair=$(RESULTS)/placed.def clock_tree=$(RESULTS)/4_cts.def \
	global_route=$(RESULTS)/5_1_grt.def route=$(RESULTS)/routed.def

.PHONY: cell-breakdown test-cell-breakdown
SIGNOFF_CHECKS += test-cell-breakdown

# A repeater counts as added by the first stage whose layout holds it, and by the ECO where none does.
# CELLS_BEFORE names a table of an earlier run (its cell_breakdown.json) to print beside this one.
cell-breakdown: $(CELLS_LAYOUT)
	set -o pipefail; python3 scripts/cell_breakdown.py $(CELLS_LAYOUT) --liberty $(KIT_TYP_LIBS) --synthesized $(RESULTS)/synth.v \
	  $(foreach stage,$(CELLS_STAGES),--stage $(stage)) $(if $(CELLS_BEFORE),--before $(CELLS_BEFORE)) \
	  --json $(FLOW_BUILD)/cell_breakdown.json | tee $(FLOW_BUILD)/cell_breakdown.txt

# Passes only if the small case comes out as built, a DEF cut short in its nets is refused, the spare group takes
# its own row and a spare input left open fails the table
CELLS_CASE_ROWS = 'clock tree, clk_a +2 ' 'fanout buffers, scan enable \(se\) +1 ' 'fanout buffers, reset \(rst_and\) +1 ' \
	'slew and capacitance buffers +1 ' 'hold buffers +1 ' 'port buffers +4 ' 'tie cells, reset pins +1 ' \
	'standard cells without fill +25 ' 'fill \(left out\) +1 '
CELLS_SPARE_ROWS = 'flops +2 ' 'clock tree, clk_a +1 ' 'standard cells without fill +4 ' 'spare cells \(left out\) +15 '

test-cell-breakdown:
	@mkdir -p $(FLOW_BUILD)
	@python3 scripts/cell_breakdown.py tests/cases/cell_breakdown.def --liberty $(KIT_TYP_LIBS) > $(FLOW_BUILD)/cell_breakdown_case.log \
	  || { cat $(FLOW_BUILD)/cell_breakdown_case.log; echo "the breakdown failed on the small case"; exit 1; }
	@for row in $(CELLS_CASE_ROWS); do \
	  grep -qE "^$$row" $(FLOW_BUILD)/cell_breakdown_case.log || { cat $(FLOW_BUILD)/cell_breakdown_case.log; echo "missed: $$row"; exit 1; }; \
	done
	@if python3 scripts/cell_breakdown.py tests/cases/cell_breakdown_truncated.def --liberty $(KIT_TYP_LIBS) \
	  > $(FLOW_BUILD)/cell_breakdown_truncated.log; then \
	  cat $(FLOW_BUILD)/cell_breakdown_truncated.log; echo "the breakdown read a DEF cut short"; exit 1; fi
	@grep -qF 'no complete NETS section' $(FLOW_BUILD)/cell_breakdown_truncated.log \
	  || { cat $(FLOW_BUILD)/cell_breakdown_truncated.log; echo "missed: the missing end of NETS"; exit 1; }
	@python3 scripts/cell_breakdown.py tests/cases/spare_breakdown.def --liberty $(KIT_TYP_LIBS) > $(FLOW_BUILD)/spare_breakdown.log \
	  || { cat $(FLOW_BUILD)/spare_breakdown.log; echo "the breakdown failed on the spare case"; exit 1; }
	@for row in $(CELLS_SPARE_ROWS); do \
	  grep -qE "^$$row" $(FLOW_BUILD)/spare_breakdown.log || { cat $(FLOW_BUILD)/spare_breakdown.log; echo "missed: $$row"; exit 1; }; \
	done
	@if python3 scripts/cell_breakdown.py tests/cases/spare_breakdown_open.def --liberty $(KIT_TYP_LIBS) \
	  > $(FLOW_BUILD)/spare_breakdown_open.log; then \
	  cat $(FLOW_BUILD)/spare_breakdown_open.log; echo "the breakdown passed a spare with an open input"; exit 1; fi
	@grep -qF 'spare_00_nand2/B' $(FLOW_BUILD)/spare_breakdown_open.log \
	  || { cat $(FLOW_BUILD)/spare_breakdown_open.log; echo "missed: the open spare input"; exit 1; }
	@echo "the breakdown classified the small case and the spares, and refused the cut layout and the open spare"
