# Hold buffers of a final layout by unit, clock branch and mode, and the share of their paths' hold that is clock skew
# HOLD_RESULTS, HOLD_SPEF and HOLD_WORK can name another build's layout, its parasitics and a folder for the work.
# Sign-off judges hold at the fast corner; HOLD_CORNER=slow shows the other corner that the flow repairs.
HOLD_CORNER ?= fast
HOLD_RESULTS ?= $(RESULTS)
HOLD_DEF ?= $(HOLD_RESULTS)/final.def
HOLD_ODB ?= $(HOLD_RESULTS)/final.odb
HOLD_SPEF ?= $(HANDOFF)/ist_top_$(HOLD_CORNER).spef
HOLD_STAGES ?= placement_repair=$(HOLD_RESULTS)/placed.def clock_tree=$(HOLD_RESULTS)/4_cts.def \
	global_route=$(HOLD_RESULTS)/5_1_grt.def route=$(HOLD_RESULTS)/routed.def
HOLD_WORK ?= $(FLOW_BUILD)/hold
HOLD_MODES = func shift capture

.PHONY: hold-report test-hold-report
SIGNOFF_CHECKS += hold-report test-hold-report

# Each mode is timed in a session of its own, as sign-off times it.
hold-report:
	@mkdir -p $(HOLD_WORK)
	python3 scripts/hold_report.py buffers $(HOLD_DEF) --liberty $(KIT_FAST_LIBS) $(foreach stage,$(HOLD_STAGES),--stage $(stage)) \
	  --design $(HOLD_WORK)/design.json --buffers $(HOLD_WORK)/buffers.txt
	@for mode in $(HOLD_MODES); do \
	  echo "timing hold in mode $$mode at the $(HOLD_CORNER) corner"; \
	  GRADE=133 HOLD_LIBS='$(KIT_LIBS_$(HOLD_CORNER))' HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=constraints/$$mode.sdc HOLD_MODE=$$mode \
	    HOLD_BUFFERS=$(HOLD_WORK)/buffers.txt HOLD_OUT=$(HOLD_WORK)/timing_$$mode.tsv \
	    $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/hold_report.tcl > $(HOLD_WORK)/timing_$$mode.log 2>&1 \
	    || { tail -n 30 $(HOLD_WORK)/timing_$$mode.log; exit 1; }; \
	done
	set -o pipefail; python3 scripts/hold_report.py report --design $(HOLD_WORK)/design.json --corner $(HOLD_CORNER) \
	  $(foreach mode,$(HOLD_MODES),--timing $(mode)=$(HOLD_WORK)/timing_$(mode).tsv) --json $(HOLD_WORK)/paths.json \
	  | tee $(HOLD_WORK)/hold_report.txt

# Passes only if the small case comes out as built, and the report stops on a DEF that lost a component and on
# timing whose shift session was cut short
HOLD_TEST = $(FLOW_BUILD)/hold_test
HOLD_CASE_TIMING = func=tests/cases/hold_case_func.tsv capture=tests/cases/hold_case_capture.tsv

test-hold-report:
	@mkdir -p $(HOLD_TEST)
	@python3 scripts/hold_report.py buffers tests/cases/hold_case.def --liberty $(KIT_FAST_LIBS) \
	  --design $(HOLD_TEST)/case.json --buffers $(HOLD_TEST)/case.txt > $(HOLD_TEST)/case.log 2>&1 \
	  && python3 scripts/hold_report.py report --design $(HOLD_TEST)/case.json $(foreach item,$(HOLD_CASE_TIMING),--timing $(item)) \
	  --timing shift=tests/cases/hold_case_shift.tsv >> $(HOLD_TEST)/case.log 2>&1 \
	  || { cat $(HOLD_TEST)/case.log; echo "the hold report failed on the small case"; exit 1; }
	@for row in '^functional +1 ' '^shift +1 ' '^u_b -> u_a +1 ' '^root +1 ' \
	  '^hold report: 2 hold buffers \([0-9]+ um2\) on 3 paths, skew over the hold time on 100%, spare 0%, for skew alone 67%'; do \
	  grep -qE "$$row" $(HOLD_TEST)/case.log || { cat $(HOLD_TEST)/case.log; echo "missed: $$row"; exit 1; }; \
	done
	@if python3 scripts/hold_report.py buffers tests/cases/hold_missing_component.def --liberty $(KIT_FAST_LIBS) \
	  --design $(HOLD_TEST)/missing.json --buffers $(HOLD_TEST)/missing.txt > $(HOLD_TEST)/missing.log 2>&1; then \
	  cat $(HOLD_TEST)/missing.log; echo "the hold report read a DEF that lost a component"; exit 1; fi
	@grep -qF "COMPONENTS declares 6 cells, 5 read" $(HOLD_TEST)/missing.log \
	  || { cat $(HOLD_TEST)/missing.log; echo "missed: the lost component"; exit 1; }
	@head -n -1 tests/cases/hold_case_shift.tsv > $(HOLD_TEST)/shift_cut.tsv
	@if python3 scripts/hold_report.py report --design $(HOLD_TEST)/case.json $(foreach item,$(HOLD_CASE_TIMING),--timing $(item)) \
	  --timing shift=$(HOLD_TEST)/shift_cut.tsv > $(HOLD_TEST)/shift_cut.log 2>&1; then \
	  cat $(HOLD_TEST)/shift_cut.log; echo "the hold report passed timing that was cut short"; exit 1; fi
	@grep -qF "no end line, so the session of mode shift did not finish" $(HOLD_TEST)/shift_cut.log \
	  || { cat $(HOLD_TEST)/shift_cut.log; echo "missed: the cut shift timing"; exit 1; }
	@echo "the hold report read the small case and stopped on the lost component and the cut timing"
