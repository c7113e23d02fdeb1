# Checks of the hand-off views, the placement picture by unit, and the kit's extra DRC rules

VIEWS_BUILD = build/views
VIEW_THREADS ?= 4
PYTHON_EXE ?= python3

.PHONY: check-views test-check-views check-abstract test-check-abstract check-timing-models test-check-timing-model \
	check-chains test-check-chains check-spef test-check-spef check-mode-sdc test-check-mode-sdc \
	check-spares test-check-spares placement-units drc-extra

check-views: check-abstract check-timing-models check-chains check-spef check-mode-sdc check-spares
test-check-views: test-check-abstract test-check-timing-model test-check-chains test-check-spef test-check-mode-sdc \
	test-check-spares
SIGNOFF_CHECKS += check-abstract test-check-abstract check-timing-models test-check-timing-model \
	check-chains test-check-chains check-spef test-check-spef check-mode-sdc test-check-mode-sdc \
	check-spares test-check-spares

# Abstract against the final DEF and the pin map
check-abstract: $(HANDOFF)/ist_top.lef
	@mkdir -p $(VIEWS_BUILD)
	set -o pipefail; python3 scripts/check_abstract.py --lef $< --def $(RESULTS)/final.def | tee $(VIEWS_BUILD)/abstract.txt

# Passes only if the check finds the swapped pins, the tap on the wrong layer and the missing obstruction
test-check-abstract: $(HANDOFF)/ist_top.lef
	@mkdir -p $(VIEWS_BUILD)
	python3 scripts/plant_view_faults.py lef $< $(VIEWS_BUILD)/abstract_faults.lef
	@if python3 scripts/check_abstract.py --lef $(VIEWS_BUILD)/abstract_faults.lef --def $(RESULTS)/final.def \
	  > $(VIEWS_BUILD)/abstract_faults.log; then \
	  cat $(VIEWS_BUILD)/abstract_faults.log; echo "the abstract check passed a LEF with planted faults"; exit 1; fi
	@for fault in "position 18 holds ch1_chain_out[5] where the pin map has ch1_chain_in[5]" \
	  "VDD has a tap on TopMetal1, not TopMetal2" "no obstruction on Metal4, which the layout uses"; do \
	  grep -qF "$$fault" $(VIEWS_BUILD)/abstract_faults.log || { cat $(VIEWS_BUILD)/abstract_faults.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the abstract check found every planted fault"

# Each corner's model against flat timing of the final layout on that corner's parasitics
TIMING_MODEL_CHECK = python3 scripts/check_timing_model.py --def $(RESULTS)/final.def --netlist $(HANDOFF)/ist_top.v \
	--lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --threads $(VIEW_THREADS)

check-timing-models: $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_BUILD)/timing_model_$(corner).txt)

$(VIEWS_BUILD)/timing_model_%.txt: $(HANDOFF)/ist_top_%.lib $(HANDOFF)/ist_top_%.spef $(HANDOFF)/ist_top.v scripts/check_timing_model.py
	@mkdir -p $(VIEWS_BUILD)
	set -o pipefail; $(TIMING_MODEL_CHECK) --corner $* --model $< --libs $(KIT_LIBS_$*) --spef $(HANDOFF)/ist_top_$*.spef \
	  --work $(VIEWS_BUILD)/timing_model_$* | tee $@.new
	mv $@.new $@

# Passes only if the check fails on a slow model whose clock-to-output arc of ch1_chain_in[0] is 0.2 ns late
test-check-timing-model: $(HANDOFF)/ist_top_slow.lib $(HANDOFF)/ist_top_slow.spef $(HANDOFF)/ist_top.v
	@mkdir -p $(VIEWS_BUILD)
	python3 scripts/plant_view_faults.py liberty $< $(VIEWS_BUILD)/timing_model_fault.lib --pin 'ch1_chain_in[0]' --delta 0.2
	@if $(TIMING_MODEL_CHECK) --corner slow --model $(VIEWS_BUILD)/timing_model_fault.lib --libs $(KIT_SLOW_LIBS) \
	  --spef $(HANDOFF)/ist_top_slow.spef --work $(VIEWS_BUILD)/timing_model_fault > $(VIEWS_BUILD)/timing_model_fault.log; then \
	  cat $(VIEWS_BUILD)/timing_model_fault.log; echo "the model check passed a Liberty with a changed arc"; exit 1; fi
	@grep -q '^FAIL ch1_chain_in\[0\] setup to clk_core' $(VIEWS_BUILD)/timing_model_fault.log \
	  || { cat $(VIEWS_BUILD)/timing_model_fault.log; echo "missed: ch1_chain_in[0]"; exit 1; }
	@echo "the model check found the changed arc"

# Chains traced through the hand-off netlist
check-chains: $(HANDOFF)/ist_top.v
	@mkdir -p $(VIEWS_BUILD)
	set -o pipefail; python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc | tee $(VIEWS_BUILD)/chains.txt

# Passes only if the tracer fails on the small netlist with a cut chain, an inverted scan enable and 3 chains of 16
test-check-chains:
	@mkdir -p $(VIEWS_BUILD)
	@if python3 scripts/chain_description.py --netlist tests/cases/chain_faults.v --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc > $(VIEWS_BUILD)/chain_faults.log; then \
	  cat $(VIEWS_BUILD)/chain_faults.log; echo "the chain tracer passed chains with planted faults"; exit 1; fi
	@for fault in "3 scan_in ports, not 16" "chain 1 is broken after chain1_a" \
	  "the scan enable of chain0_b is inverted scan_enable"; do \
	  grep -qF "$$fault" $(VIEWS_BUILD)/chain_faults.log || { cat $(VIEWS_BUILD)/chain_faults.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the chain tracer found every planted fault"

# The hand-off parasitics against those of the last sign-off run, corner by corner
SIGNOFF_PARASITICS ?= build/signoff/ist_top/parasitics
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C

check-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ist_top_$(corner).spef)
	@mkdir -p $(VIEWS_BUILD)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) name=$(SIGNOFF_CORNER_slow);; typ) name=$(SIGNOFF_CORNER_typ);; fast) name=$(SIGNOFF_CORNER_fast);; esac; \
	  python3 scripts/compare_spef.py $(HANDOFF)/ist_top_$$corner.spef $(SIGNOFF_PARASITICS)/$$name.spef || status=1; \
	done; exit $$status

# Passes only if the comparison fails on a slow SPEF with one net's capacitance half as large again
test-check-spef: $(HANDOFF)/ist_top_slow.spef
	@mkdir -p $(VIEWS_BUILD)
	python3 scripts/plant_view_faults.py spef $< $(VIEWS_BUILD)/spef_fault.spef --net 'scan_out[0]' --factor 1.5
	@if python3 scripts/compare_spef.py $(VIEWS_BUILD)/spef_fault.spef $(SIGNOFF_PARASITICS)/$(SIGNOFF_CORNER_slow).spef \
	  > $(VIEWS_BUILD)/spef_fault.log; then \
	  cat $(VIEWS_BUILD)/spef_fault.log; echo "the comparison passed a SPEF with a changed net"; exit 1; fi
	@grep -q '^FAIL 1 net figures differ .*scan_out\[0\] capacitance' $(VIEWS_BUILD)/spef_fault.log \
	  || { cat $(VIEWS_BUILD)/spef_fault.log; echo "missed: scan_out[0]"; exit 1; }
	@echo "the comparison found the changed net"

# Each grade's mode constraints read back on the hand-off netlist and parasitics
MODE_SDC_FILES = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ist_top_$(grade)_$(mode).sdc))
MODE_SDC_CHECK = python3 scripts/check_mode_sdc.py --netlist $(HANDOFF)/ist_top.v --spef $(HANDOFF)/ist_top_slow.spef \
	--libs $(KIT_SLOW_LIBS) --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --threads $(VIEW_THREADS)

check-mode-sdc: $(MODE_SDC_FILES) $(HANDOFF)/ist_top.v $(HANDOFF)/ist_top_slow.spef
	@mkdir -p $(VIEWS_BUILD)
	set -o pipefail; $(MODE_SDC_CHECK) --sdc $(MODE_SDC_FILES) --work $(VIEWS_BUILD)/mode_sdc | tee $(VIEWS_BUILD)/mode_sdc.txt

# Passes only if the check fails on the 133 MHz func constraints given the 120 MHz period, on the 120 MHz
# capture constraints with a 4.2 ns budget on core2_wake and on the 133 MHz shift constraints with scan_enable held
test-check-mode-sdc: $(HANDOFF)/ist_top_133_func.sdc $(HANDOFF)/ist_top_120_capture.sdc $(HANDOFF)/ist_top_133_shift.sdc \
	$(HANDOFF)/ist_top.v $(HANDOFF)/ist_top_slow.spef
	@mkdir -p $(VIEWS_BUILD)/mode_sdc_period $(VIEWS_BUILD)/mode_sdc_budget $(VIEWS_BUILD)/mode_sdc_held
	python3 scripts/plant_view_faults.py sdc $(HANDOFF)/ist_top_133_shift.sdc $(VIEWS_BUILD)/mode_sdc_held/ist_top_133_shift.sdc \
	  --hold scan_enable=1
	python3 scripts/plant_view_faults.py sdc $(HANDOFF)/ist_top_133_func.sdc $(VIEWS_BUILD)/mode_sdc_period/ist_top_133_func.sdc \
	  --clock clk_core --period 8.333
	python3 scripts/plant_view_faults.py sdc $(HANDOFF)/ist_top_120_capture.sdc \
	  $(VIEWS_BUILD)/mode_sdc_budget/ist_top_120_capture.sdc --port core2_wake --delay 4.2
	@if $(MODE_SDC_CHECK) --sdc $(VIEWS_BUILD)/mode_sdc_period/ist_top_133_func.sdc \
	  $(VIEWS_BUILD)/mode_sdc_budget/ist_top_120_capture.sdc $(VIEWS_BUILD)/mode_sdc_held/ist_top_133_shift.sdc \
	  --work $(VIEWS_BUILD)/mode_sdc_faults > $(VIEWS_BUILD)/mode_sdc_faults.log; then \
	  cat $(VIEWS_BUILD)/mode_sdc_faults.log; echo "the constraints check passed constraints with planted faults"; exit 1; fi
	@for fault in "FAIL ist_top_133_func.sdc: clk_core period 8.333 ns, not 7.5" \
	  "FAIL ist_top_120_capture.sdc: core2_wake max input delay 4.2 ns to clk_core, not 3.7" \
	  "FAIL ist_top_133_shift.sdc: scan_enable is held at 1, not free"; do \
	  grep -qF "$$fault" $(VIEWS_BUILD)/mode_sdc_faults.log || { cat $(VIEWS_BUILD)/mode_sdc_faults.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the constraints check found every planted fault"

# Spare list against the final DEF and the chain description
SPARE_GROUPS ?= 42
SPARE_CHECK = python3 scripts/check_spares.py --def $(RESULTS)/final.def --chains $(HANDOFF)/ist_top_chains.txt \
	--lef $(KIT_CELL_LEFS) --groups $(SPARE_GROUPS)

check-spares: $(HANDOFF)/ist_top_spares.txt $(HANDOFF)/ist_top_chains.txt
	@mkdir -p $(VIEWS_BUILD)
	set -o pipefail; $(SPARE_CHECK) --list $< | tee $(VIEWS_BUILD)/spares.txt

# Passes only if the check fails on a list with spare_07_nand2 one site to the right and spare_21_flop1 left out
test-check-spares: $(HANDOFF)/ist_top_spares.txt $(HANDOFF)/ist_top_chains.txt
	@mkdir -p $(VIEWS_BUILD)
	python3 scripts/plant_view_faults.py spares $< $(VIEWS_BUILD)/spares_faults.txt --move spare_07_nand2 --distance 0.48 \
	  --remove spare_21_flop1
	@if $(SPARE_CHECK) --list $(VIEWS_BUILD)/spares_faults.txt > $(VIEWS_BUILD)/spares_faults.log; then \
	  cat $(VIEWS_BUILD)/spares_faults.log; echo "the spare check passed a list with planted faults"; exit 1; fi
	@for fault in "FAIL spare_07_nand2 is at (" "FAIL spare_21_flop1 is in the DEF but not in the list"; do \
	  grep -qF "$$fault" $(VIEWS_BUILD)/spares_faults.log || { cat $(VIEWS_BUILD)/spares_faults.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the spare check found every planted fault"

# Picture of the final placement coloured by unit, for the specification
placement-units: doc/placement_units.png

doc/placement_units.png: $(RESULTS)/final.def scripts/placement_units.py
	$(PYTHON_EXE) scripts/placement_units.py --def $< --lef $(KIT_CELL_LEFS) --output $@

# The kit's DRC decks with the extra rules, in the background; the record lands in $(DRC_EXTRA)/summary.txt.
# A run of the extra rules had not finished after 36 minutes, and the maximal deck alone took 6,680 s on release
# 1.2's GDS, so the limit is five hours.
DRC_EXTRA = build/drc_extra
DRC_EXTRA_TIMEOUT ?= 18000
DRC_EXTRA_GDS ?= $(HANDOFF)/ist_top.gds
DRC_EXTRA_JOBS ?= 2
DRC_EXTRA_THREADS ?= 2

drc-extra: $(DRC_EXTRA_GDS)
	@mkdir -p $(DRC_EXTRA)
	nohup $(PYTHON_EXE) scripts/drc_extra.py --gds $(DRC_EXTRA_GDS) --run-dir $(DRC_EXTRA)/run --timeout $(DRC_EXTRA_TIMEOUT) \
	  --jobs $(DRC_EXTRA_JOBS) --deck-threads $(DRC_EXTRA_THREADS) --summary $(DRC_EXTRA)/summary.txt > $(DRC_EXTRA)/drc_extra.log 2>&1 < /dev/null &
	@echo "the decks run in the background; their record will be $(DRC_EXTRA)/summary.txt"
