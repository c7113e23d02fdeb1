# The block's own fill on the final routed database, its checks and its hand-off views

FILL_BUILD = build/fill
FILL_RESULTS = $(FILL_BUILD)/results
FILL_STAMPS = $(FILL_BUILD)/stamps
FILL_CHECKS = $(FILL_BUILD)/checks
FILL_HANDOFF = $(FILL_BUILD)/handoff
FILL_THREADS ?= 4
FILL_SCRIPTS = flow/fill_query.tcl flow/fill.py flow/fill_setup_nets.tcl

# Nets of every setup path under this slack at the slow corner of the 133 MHz grade without fill keep the full gap.
# The free-area fill took at most 0.322 ns off any endpoint under 0.8 ns (record 026), so 0.45 ns leaves the aim of
# +0.10 ns to every path that keeps the closer fill.
FILL_SETUP_GRADE = 133
FILL_SETUP_BOUND = 0.45
FILL_SETUP_SPEF = $(HANDOFF)/ist_top_slow.spef
FILL_SETUP_INPUTS = $(FILL_SETUP_SPEF) constraints/grade.sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)

# Layer comparison of GDS files
LAYER_THREADS ?= 2
LAYER_COMPARE = $(PYTHON_EXE) scripts/gds_layers.py --threads $(LAYER_THREADS)

# Checks of the fill stage on small cases, which need no routed database
include eco/fill_cases.mk
FILL_SIGNOFF_CHECKS += test-fill-cases

# Fill stage
# The final database is read and saved as the stage's own, and the fill goes into the GDS alone, because
# sign-off's extraction counts no fill that the database holds (record 022).
.PHONY: fill-layout
fill-layout: $(FILL_RESULTS)/final.gds

# The fill is the same on any number of workers (seen byte for byte on 2 and 4), so the count is no input.
$(FILL_STAMPS)/layout.hash: $(RESULTS)/final.def $(FILL_SETUP_SPEF) FORCE
	$(call stamp,$(FILL_SCRIPTS) $(FILL_SETUP_INPUTS) $(RESULTS)/final.def $(RESULTS)/final.gds,$(LAYOUT_EXE) $(FILL_SETUP_GRADE) $(FILL_SETUP_BOUND))

$(FILL_RESULTS)/final.gds: $(FILL_STAMPS)/layout.hash $(RESULTS)/final.def $(FILL_SETUP_SPEF)
	rm -rf $(FILL_RESULTS)
	mkdir -p $(FILL_RESULTS)
	echo 'read_db $(RESULTS)/final.odb; write_db $(FILL_RESULTS)/final.odb; write_def $(FILL_RESULTS)/final.def' \
	  > $(FILL_BUILD)/save_db.tcl
	$(call layout_script,$(FILL_BUILD)/save_db.tcl,$(FILL_BUILD)/save_db.log)

# Setup paths of each mode without fill, one session a mode at once
	@for mode in $(HANDOFF_MODES); do \
	  GRADE=$(FILL_SETUP_GRADE) FILL_MODE=$$mode FILL_SETUP_BOUND=$(FILL_SETUP_BOUND) FILL_LIBS='$(KIT_SLOW_LIBS)' \
	    FILL_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' FILL_DEF=$(FILL_RESULTS)/final.def FILL_SPEF=$(FILL_SETUP_SPEF) \
	    FILL_SDC=constraints/$$mode.sdc FILL_OUT=$(FILL_BUILD)/setup_$$mode.tsv \
	    openroad -no_splash -no_init -threads 1 -exit flow/fill_setup_nets.tcl > $(FILL_BUILD)/setup_$$mode.log 2>&1 & \
	done; status=0; for mode in $(HANDOFF_MODES); do wait -n || status=1; done; \
	for mode in $(HANDOFF_MODES); do grep '^setup nets:' $(FILL_BUILD)/setup_$$mode.log \
	  && grep -q '^end' $(FILL_BUILD)/setup_$$mode.tsv || { tail -n 20 $(FILL_BUILD)/setup_$$mode.log; status=1; }; done; \
	test $$status = 0
	cat $(foreach mode,$(HANDOFF_MODES),$(FILL_BUILD)/setup_$(mode).tsv) | awk -F '\t' '$$1 == "net" { print $$2 }' \
	  | sort -u > $(FILL_BUILD)/setup_nets.txt
	@echo "$$(wc -l < $(FILL_BUILD)/setup_nets.txt) nets on setup paths under $(FILL_SETUP_BOUND) ns keep the full gap"
	FILL_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' FILL_DEF=$(FILL_RESULTS)/final.def FILL_OUT=$(FILL_BUILD)/keepouts.tsv \
	  FILL_SETUP_NETS=$(FILL_BUILD)/setup_nets.txt $(LAYOUT_EXE) -exit -no_init -threads $(FILL_THREADS) flow/fill_query.tcl > $(FILL_BUILD)/query.log 2>&1 \
	  || { tail -n 30 $(FILL_BUILD)/query.log; exit 1; }
	grep '^fill query:' $(FILL_BUILD)/query.log
	$(PYTHON_EXE) flow/fill.py $(RESULTS)/final.gds $(FILL_BUILD)/keepouts.tsv $(FILL_BUILD)/filled.gds --threads $(FILL_THREADS) \
	  > $(FILL_BUILD)/fill.log 2>&1 || { tail -n 30 $(FILL_BUILD)/fill.log; exit 1; }
	tail -n 12 $(FILL_BUILD)/fill.log
	mv $(FILL_BUILD)/filled.gds $@
	cp $(RESULTS)/scan_chains.txt $(FILL_RESULTS)/

# ---------------------------------------------------------------- checks of the filled view
.PHONY: fill-density test-fill-density fill-layer-compare test-fill-layer-compare
FILL_SIGNOFF_CHECKS += fill-density test-fill-density fill-layer-compare test-fill-layer-compare

# Every layer's global density and 800 um windows at the deck's step and at 100 um, with the table for the hand-off
fill-density: $(FILL_RESULTS)/final.gds
	@mkdir -p $(FILL_CHECKS)
	set -o pipefail; $(PYTHON_EXE) scripts/density.py $< --threads $(FILL_THREADS) --tsv $(FILL_CHECKS)/density.tsv \
	  --rst $(FILL_CHECKS)/density.rst | tee $(FILL_CHECKS)/density.txt

# Every fill shape as drawn clear of drawn metal, macro views, the edge strip and the wiring that keeps the full gap,
# with the keep-out markers. The small case's planted faults show the same check failing.
.PHONY: fill-gaps
FILL_SIGNOFF_CHECKS += fill-gaps

fill-gaps: $(FILL_RESULTS)/final.gds
	@mkdir -p $(FILL_CHECKS)
	set -o pipefail; $(PYTHON_EXE) scripts/fill_check.py $(FILL_BUILD) $< --routed $(RESULTS)/final.gds \
	  --keepouts $(FILL_BUILD)/keepouts.tsv --log $(FILL_BUILD)/fill.log | tee $(FILL_CHECKS)/gaps.txt

# Passes only if the check fails the 100 um step windows of the filled GDS with TopMetal2 fill taken out of a band
# 200 um wide, which the deck's own figures for TopMetal2 still pass
test-fill-density: $(FILL_RESULTS)/final.gds
	@mkdir -p $(FILL_CHECKS)/density_test
	$(PYTHON_EXE) tests/cases/density_band.py $< $(FILL_CHECKS)/density_test/band.gds > $(FILL_CHECKS)/density_test/band_plant.log
	@if $(PYTHON_EXE) scripts/density.py $(FILL_CHECKS)/density_test/band.gds --threads $(FILL_THREADS) \
	  > $(FILL_CHECKS)/density_test/band.log 2>&1; then \
	  cat $(FILL_CHECKS)/density_test/band.log; echo "the density check passed a sparse band"; exit 1; fi
	@grep -q '^FAIL TopMetal2 100 um step window .* outside 27\.\.' $(FILL_CHECKS)/density_test/band.log \
	  || { cat $(FILL_CHECKS)/density_test/band.log; echo "missed: the sparse band"; exit 1; }
	@grep '^FAIL TopMetal2 100 um step window' $(FILL_CHECKS)/density_test/band.log | head -n 3
	@$(PYTHON_EXE) scripts/density.py $< --threads $(FILL_THREADS) --layers TopMetal2 > $(FILL_CHECKS)/density_test/real.log 2>&1 \
	  || { cat $(FILL_CHECKS)/density_test/real.log; echo "the filled GDS fails TopMetal2 without the band"; exit 1; }
	@echo "the density check failed the sparse band and passed TopMetal2 of the filled GDS"

# Only fill and the keep-out markers are added to the final GDS, and nothing of it is lost
FILL_LAYER_TEST = $(FILL_CHECKS)/layers_test

fill-layer-compare: $(FILL_RESULTS)/final.gds
	@mkdir -p $(FILL_CHECKS)
	$(LAYER_COMPARE) --fill $(RESULTS)/final.gds $< --report $(FILL_CHECKS)/layers.txt

# Passes only if the fill comparison fails on a moved cell and on a Metal3 and a TopMetal1 rectangle of drawn metal
# planted into the filled GDS, and passes the filled GDS itself
test-fill-layer-compare: $(FILL_RESULTS)/final.gds
	@mkdir -p $(FILL_LAYER_TEST)
	$(PYTHON_EXE) tests/cases/gds_plant.py $< $(FILL_LAYER_TEST)
	@for case in moved topmetal1 metal3; do \
	  if $(LAYER_COMPARE) --fill $(RESULTS)/final.gds $(FILL_LAYER_TEST)/$$case.gds --report $(FILL_LAYER_TEST)/$$case.txt \
	    > $(FILL_LAYER_TEST)/$$case.log 2>&1; then \
	    cat $(FILL_LAYER_TEST)/$$case.log; echo "the fill comparison passed $$case.gds"; exit 1; fi; \
	done
	@grep -q "^FAIL instance $$(cat $(FILL_LAYER_TEST)/moved_instance.txt) (.*) moved from " $(FILL_LAYER_TEST)/moved.log \
	  || { cat $(FILL_LAYER_TEST)/moved.log; echo "missed: the moved instance"; exit 1; }
	@grep -q '^FAIL TopMetal1\.drawing 126/0 differs' $(FILL_LAYER_TEST)/topmetal1.log \
	  || { cat $(FILL_LAYER_TEST)/topmetal1.log; echo "missed: the TopMetal1 rectangle"; exit 1; }
	@grep -q '^FAIL Metal3\.drawing 30/0 differs' $(FILL_LAYER_TEST)/metal3.log \
	  || { cat $(FILL_LAYER_TEST)/metal3.log; echo "missed: the Metal3 rectangle"; exit 1; }
	@echo "the fill comparison failed the moved cell and the Metal3 and TopMetal1 rectangles"

# Timing of both grades in every mode and corner with the fill as grounded metal, against the layout without fill
.PHONY: fill-timing test-fill-timing
FILL_SIGNOFF_CHECKS += fill-timing test-fill-timing
FILL_TIMING = $(FILL_CHECKS)/timing
FILL_GROUNDED = $(FILL_BUILD)/grounded/final.def

$(FILL_GROUNDED): $(FILL_RESULTS)/final.gds scripts/fill_def.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/fill_def.py --gds $< --def $(FILL_RESULTS)/final.def --output $@.new
	mv $@.new $@

$(FILL_TIMING)/fill_typ.spef: $(FILL_GROUNDED) flow/extract_view.tcl
	@mkdir -p $(FILL_TIMING)
	VIEW_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' VIEW_DEF=$< VIEW_RULES=$(RC_RULES) VIEW_SPEF=$@.new \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract_view.tcl > $(FILL_TIMING)/extract.log 2>&1 \
	  || { tail -n 30 $(FILL_TIMING)/extract.log; exit 1; }
	mv $@.new $@

fill-timing: $(FILL_TIMING)/fill_typ.spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ist_top_$(corner).spef)
	set -o pipefail; python3 scripts/fill_timing.py --filled-spef $< --layout $(FILL_RESULTS)/final.def --work $(FILL_TIMING) \
	  --jobs $(FILL_THREADS) | tee $(FILL_CHECKS)/timing.txt

# Passes only if the report fails on records of the last run with a session cut short, a figure that cannot be
# read, and the capture clock of every fast-corner hold endpoint at 120 MHz in func mode raised by 0.1 ns
FILL_TIMING_TEST = $(FILL_CHECKS)/timing_test

test-fill-timing: $(FILL_CHECKS)/timing.txt
	@rm -rf $(FILL_TIMING_TEST)
	@mkdir -p $(FILL_TIMING_TEST)
	@cp $(FILL_TIMING)/*.tsv $(FILL_TIMING_TEST)/
	@for corner in $(HANDOFF_CORNERS); do ln -s $(CURDIR)/$(FILL_TIMING)/fill_$$corner.spef $(FILL_TIMING_TEST)/fill_$$corner.spef; done
	@head -n -1 $(FILL_TIMING)/133_shift_slow_fill.tsv > $(FILL_TIMING_TEST)/133_shift_slow_fill.tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "worst" && $$2 == "min" { $$3 = $$3 "x" } { print }' \
	  $(FILL_TIMING)/133_capture_typ_nofill.tsv > $(FILL_TIMING_TEST)/133_capture_typ_nofill.tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "hold" && $$4 != "-" { $$4 = sprintf("%.6f", $$4 + 0.1) } { print }' \
	  $(FILL_TIMING)/120_func_fast_fill.tsv > $(FILL_TIMING_TEST)/120_func_fast_fill.tsv
	@if python3 scripts/fill_timing.py --no-run --layout $(FILL_RESULTS)/final.def --work $(FILL_TIMING_TEST) \
	  > $(FILL_TIMING_TEST)/report.log 2>&1; then \
	  cat $(FILL_TIMING_TEST)/report.log; echo "the timing report passed planted faults"; exit 1; fi
	@for fault in 'FAIL 133_shift_slow_fill.tsv has no end line' 'FAIL 133_capture_typ_nofill.tsv: cannot read a figure' \
	  'FAIL 120 func fast: hold bound slack with fill -'; do \
	  grep -qF "$$fault" $(FILL_TIMING_TEST)/report.log || { cat $(FILL_TIMING_TEST)/report.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the timing report failed the cut session, the unreadable figure and the late capture clock"

$(FILL_CHECKS)/timing.txt:
	$(MAKE) --no-print-directory fill-timing

# Idle and quarter-rate power against full load at both grades, on the parasitics with the fill as grounded metal
.PHONY: fill-power-ratio fill-power-ratio-133
FILL_SIGNOFF_CHECKS += fill-power-ratio fill-power-ratio-133
FILL_POWER = python3 scripts/power_ratio.py --simulator '$(SIM_NETLIST)' --threads $(CHECK_THREADS) \
	--def $(FILL_RESULTS)/final.def --spef $(FILL_TIMING)/fill_typ.spef

fill-power-ratio: $(FILL_TIMING)/fill_typ.spef
	@mkdir -p $(FILL_CHECKS)
	set -o pipefail; GRADE=120 $(FILL_POWER) --build $(FILL_CHECKS)/power_ratio | tee $(FILL_CHECKS)/power_ratio.txt

fill-power-ratio-133: $(FILL_TIMING)/fill_typ.spef $(GRADE_DESIGN)
	@mkdir -p $(FILL_CHECKS)
	set -o pipefail; GRADE=133 $(FILL_POWER) --design $(GRADE_DESIGN) --build $(FILL_CHECKS)/power_ratio_133 \
	  | tee $(FILL_CHECKS)/power_ratio_133.txt

# ---------------------------------------------------------------- hand-off views of the filled view
# The database is the final layout's, so the abstract, netlist and chains are written from it again. Parasitics, timing
# models and mode constraints count the fill as grounded metal, its largest capacitance.
.PHONY: fill-handoff
fill-handoff: $(FILL_HANDOFF)/ist_top.gds $(FILL_HANDOFF)/ist_top.lef $(FILL_HANDOFF)/ist_top.v $(FILL_HANDOFF)/ist_top_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(FILL_HANDOFF)/ist_top_$(corner).lib $(FILL_HANDOFF)/ist_top_$(corner).spef) \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(FILL_HANDOFF)/ist_top_$(grade)_$(mode).sdc)) \
	$(FILL_HANDOFF)/ist_top_density.tsv

$(FILL_HANDOFF)/ist_top.gds: $(FILL_RESULTS)/final.gds
	@mkdir -p $(FILL_HANDOFF)
	cp $< $@

$(FILL_HANDOFF)/ist_top.lef: $(FILL_RESULTS)/final.gds
	@mkdir -p $(FILL_HANDOFF)
	echo 'read_db $(FILL_RESULTS)/final.odb; write_abstract_lef -bloat_occupied_layers $@' > $(FILL_HANDOFF)/abstract.tcl
	$(call layout_script,$(FILL_HANDOFF)/abstract.tcl,$(FILL_HANDOFF)/abstract.log)

$(FILL_HANDOFF)/ist_top.v: $(FILL_RESULTS)/final.gds
	@mkdir -p $(FILL_HANDOFF)
	echo 'read_db $(FILL_RESULTS)/final.odb; write_verilog -remove_cells {$(FILL_MASTERS)} $@' > $(FILL_HANDOFF)/netlist.tcl
	$(call layout_script,$(FILL_HANDOFF)/netlist.tcl,$(FILL_HANDOFF)/netlist.log)

$(FILL_HANDOFF)/ist_top_chains.txt: $(FILL_HANDOFF)/ist_top.v scripts/chain_description.py constraints/shift.sdc constraints/capture.sdc
	python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc --output $@

$(FILL_HANDOFF)/ist_top_typ.spef: $(FILL_TIMING)/fill_typ.spef
	@mkdir -p $(FILL_HANDOFF)
	cp $< $@

$(FILL_HANDOFF)/ist_top_slow.spef $(FILL_HANDOFF)/ist_top_fast.spef: $(FILL_HANDOFF)/ist_top_%.spef: $(FILL_HANDOFF)/ist_top_typ.spef \
	flow/spef_scale.py
	python3 flow/spef_scale.py $< $@ $(SPEF_SCALE_$*)

$(FILL_HANDOFF)/ist_top_%.lib: $(FILL_HANDOFF)/ist_top_%.spef flow/timing_view.tcl $(SDC_FILES)
	GRADE=133 VIEW_CORNER=$* VIEW_LIBS='$(KIT_LIBS_$*)' VIEW_ODB=$(FILL_RESULTS)/final.odb VIEW_SPEF=$< \
	  VIEW_SDC=constraints/func.sdc VIEW_LIB=$@ \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/timing_view.tcl > $(FILL_HANDOFF)/view_$*.log 2>&1 \
	  || { tail -n 30 $(FILL_HANDOFF)/view_$*.log; exit 1; }

define fill_mode_sdc
$(FILL_HANDOFF)/ist_top_$(1)_$(2).sdc: $(FILL_HANDOFF)/ist_top_slow.spef flow/mode_sdc.tcl $(SDC_FILES)
	GRADE=$(1) VIEW_LIBS='$(KIT_SLOW_LIBS)' VIEW_ODB=$(FILL_RESULTS)/final.odb VIEW_SPEF=$$< VIEW_SDC=constraints/$(2).sdc \
	  VIEW_OUT=$$@ $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/mode_sdc.tcl > $(FILL_HANDOFF)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(FILL_HANDOFF)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call fill_mode_sdc,$(grade),$(mode)))))

# The table is written whether or not every figure meets its bound, which fill-density judges
$(FILL_HANDOFF)/ist_top_density.tsv: $(FILL_RESULTS)/final.gds scripts/density.py
	@mkdir -p $(FILL_HANDOFF)
	@rm -f $@.new
	-$(PYTHON_EXE) scripts/density.py $< --threads $(FILL_THREADS) --tsv $@.new --rst $(FILL_HANDOFF)/ist_top_density.rst \
	  > $(FILL_HANDOFF)/density.log 2>&1
	@grep -q '^[0-9]* of 9 layers measured' $(FILL_HANDOFF)/density.log && [ -s $@.new ] \
	  || { cat $(FILL_HANDOFF)/density.log; echo "no density table written"; exit 1; }
	mv $@.new $@

# Views read back: the abstract against the database (and against the layout's own abstract), the timing models
# against flat timing on the filled parasitics, the chains, the parasitics against those that the timing check
# timed, and the mode constraints
.PHONY: fill-check-abstract fill-check-timing-models fill-check-chains fill-check-spef fill-check-mode-sdc
FILL_SIGNOFF_CHECKS += fill-check-abstract fill-check-timing-models fill-check-chains fill-check-spef fill-check-mode-sdc
FILL_VIEWS = $(FILL_CHECKS)/views

fill-check-abstract: $(FILL_HANDOFF)/ist_top.lef $(HANDOFF)/ist_top.lef
	@mkdir -p $(FILL_VIEWS)
	set -o pipefail; python3 scripts/check_abstract.py --lef $< --def $(FILL_RESULTS)/final.def | tee $(FILL_VIEWS)/abstract.txt
	@if cmp -s $< $(HANDOFF)/ist_top.lef; then echo "the abstract equals the layout's"; \
	  else echo "the abstract differs from the layout's"; diff $(HANDOFF)/ist_top.lef $< | head -n 20; fi \
	  | tee -a $(FILL_VIEWS)/abstract.txt

fill-check-timing-models: $(foreach corner,$(HANDOFF_CORNERS),$(FILL_VIEWS)/timing_model_$(corner).txt)

$(FILL_VIEWS)/timing_model_%.txt: $(FILL_HANDOFF)/ist_top_%.lib $(FILL_HANDOFF)/ist_top_%.spef $(FILL_HANDOFF)/ist_top.v \
	scripts/check_timing_model.py
	@mkdir -p $(FILL_VIEWS)
	set -o pipefail; python3 scripts/check_timing_model.py --def $(FILL_RESULTS)/final.def --netlist $(FILL_HANDOFF)/ist_top.v \
	  --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --threads $(VIEW_THREADS) --corner $* --model $< --libs $(KIT_LIBS_$*) \
	  --spef $(FILL_HANDOFF)/ist_top_$*.spef --work $(FILL_VIEWS)/timing_model_$* | tee $@.new
	mv $@.new $@

fill-check-chains: $(FILL_HANDOFF)/ist_top.v
	@mkdir -p $(FILL_VIEWS)
	set -o pipefail; python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc \
	  | tee $(FILL_VIEWS)/chains.txt
	tail -n +2 $(HANDOFF)/ist_top_chains.txt > $(FILL_VIEWS)/chains_layout.txt
	tail -n +2 $(FILL_HANDOFF)/ist_top_chains.txt | cmp - $(FILL_VIEWS)/chains_layout.txt
	@echo "the chain description equals the layout's below its title line"

fill-check-spef: $(foreach corner,$(HANDOFF_CORNERS),$(FILL_HANDOFF)/ist_top_$(corner).spef)
	@mkdir -p $(FILL_VIEWS)
	@set -o pipefail; { status=0; for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/compare_spef.py $(FILL_HANDOFF)/ist_top_$$corner.spef $(FILL_TIMING)/fill_$$corner.spef || status=1; \
	done; exit $$status; } | tee $(FILL_VIEWS)/spef.txt

FILL_MODE_SDC_FILES = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(FILL_HANDOFF)/ist_top_$(grade)_$(mode).sdc))

fill-check-mode-sdc: $(FILL_MODE_SDC_FILES) $(FILL_HANDOFF)/ist_top.v $(FILL_HANDOFF)/ist_top_slow.spef
	@mkdir -p $(FILL_VIEWS)
	set -o pipefail; python3 scripts/check_mode_sdc.py --netlist $(FILL_HANDOFF)/ist_top.v --spef $(FILL_HANDOFF)/ist_top_slow.spef \
	  --libs $(KIT_SLOW_LIBS) --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --threads $(VIEW_THREADS) --sdc $(FILL_MODE_SDC_FILES) \
	  --work $(FILL_VIEWS)/mode_sdc | tee $(FILL_VIEWS)/mode_sdc.txt

# One 800 x 800 um window of the filled layout, over the south ends of the bank columns
FILL_WINDOW ?= 666 0 1466 800

.PHONY: fill-picture
fill-picture: $(FILL_BUILD)/fill_window.png
$(FILL_BUILD)/fill_window.png: $(FILL_RESULTS)/final.gds scripts/fill_window.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/fill_window.py $< --window $(FILL_WINDOW) --output $@

# The kit's DRC decks with the extra rules on the filled GDS, in the background
FILL_DRC_EXTRA ?= $(FILL_CHECKS)/drc_extra
.PHONY: fill-drc-extra
fill-drc-extra: $(FILL_HANDOFF)/ist_top.gds
	@mkdir -p $(FILL_DRC_EXTRA)
	nohup $(PYTHON_EXE) scripts/drc_extra.py --gds $< --run-dir $(FILL_DRC_EXTRA)/run --timeout $(DRC_EXTRA_TIMEOUT) \
	  --jobs $(DRC_EXTRA_JOBS) --deck-threads $(DRC_EXTRA_THREADS) --summary $(FILL_DRC_EXTRA)/summary.txt \
	  > $(FILL_DRC_EXTRA)/drc_extra.log 2>&1 < /dev/null &
	@echo "the decks run in the background; their record will be $(FILL_DRC_EXTRA)/summary.txt"

# Everything that the filled view's sign-off and checks read
.PHONY: fill-inputs
fill-inputs: $(FILL_RESULTS)/final.gds fill-handoff $(FILL_BUILD)/fill_window.png

# Lock, design description and bench of both filled configurations
.PHONY: fill-function
fill-function: $(GRADE_DESIGN)
	signoff run signoff/ist_top_fill.toml --only lock,design,bench --out build/signoff/fill-function -j $(THREADS)
	signoff run signoff/ist_top_fill_133.toml --only lock,design,bench --out build/signoff/fill-function-133 -j $(THREADS)

# The small case that decides where the fill goes: a net's capacitance with no fill, beside fill that the database
# holds, and beside the same fill as grounded metal. Passes only while the extraction ignores the database's fill and
# counts the grounded metal, which is what the fill stage relies on.
.PHONY: fill-extraction-case
FILL_SIGNOFF_CHECKS += fill-extraction-case
FILL_EXTRACTION_CASE = $(FILL_BUILD)/extraction_case

fill-extraction-case:
	@mkdir -p $(FILL_EXTRACTION_CASE)
	@for case in $$(python3 tests/cases/fill_extraction_case.py $(FILL_EXTRACTION_CASE)); do \
	  VIEW_LEFS=$(KIT_TECH_LEF) VIEW_DEF=$(FILL_EXTRACTION_CASE)/$$case.def VIEW_RULES=$(RC_RULES) \
	    VIEW_SPEF=$(FILL_EXTRACTION_CASE)/$$case.spef openroad -no_splash -no_init -threads 1 -exit flow/extract_view.tcl \
	    > $(FILL_EXTRACTION_CASE)/$$case.log 2>&1 || { tail -n 20 $(FILL_EXTRACTION_CASE)/$$case.log; exit 1; }; \
	  awk -v name=$$case '$$1 == "*C_UNIT" { unit = $$3 } $$1 == "*D_NET" { printf "%-12s %.2f fF\n", name, $$3 * (unit == "PF" ? 1000 : 1) }' \
	    $(FILL_EXTRACTION_CASE)/$$case.spef; \
	done | tee $(FILL_EXTRACTION_CASE)/result.txt
	@awk '{ cap[$$1] = $$2 } END { \
	  if (!("none" in cap) || !("fill_0p42" in cap) || !("ground_0p42" in cap) || !("ground_1p5" in cap)) { print "FAIL a case gave no net"; exit 1 } \
	  if (cap["fill_0p42"] != cap["none"]) { print "FAIL the extraction counts fill that the database holds"; exit 1 } \
	  if (!(cap["ground_0p42"] > cap["ground_1p5"] && cap["ground_1p5"] > cap["none"])) { print "FAIL grounded metal is not counted"; exit 1 } \
	  print "the extraction ignores fill held by the database and counts the same fill as grounded metal" }' $(FILL_EXTRACTION_CASE)/result.txt
