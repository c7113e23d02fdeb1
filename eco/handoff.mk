# Hand-off views of release 1.2 from the ECO database, their checks, and the kit's extra DRC decks on its GDS

ECO_DATABASE ?= $(ECO_BUILD)/results
ECO_HANDOFF ?= $(ECO_BUILD)/handoff
ECO_VIEWS = $(ECO_BUILD)/checks/views

# Parasitics of the ECO's sign-off run, which the hand-off SPEFs must match
ECO_SIGNOFF_PARASITICS ?= build/signoff/ist_top_eco/parasitics

# Hand-off views, the same set as release 1.1's
.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF)/ist_top.gds $(ECO_HANDOFF)/ist_top.lef $(ECO_HANDOFF)/ist_top.v $(ECO_HANDOFF)/ist_top_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/ist_top_$(corner).lib $(ECO_HANDOFF)/ist_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF)/ist_top_$(mode).sdc)

$(ECO_HANDOFF)/ist_top.gds: $(ECO_DATABASE)/final.def
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_DATABASE)/final.gds $@

$(ECO_HANDOFF)/ist_top.lef: $(ECO_DATABASE)/final.def
	@mkdir -p $(ECO_HANDOFF)
	echo 'read_db $(ECO_DATABASE)/final.odb; write_abstract_lef -bloat_occupied_layers $@' > $(ECO_HANDOFF)/abstract.tcl
	$(call layout_script,$(ECO_HANDOFF)/abstract.tcl,$(ECO_HANDOFF)/abstract.log)

$(ECO_HANDOFF)/ist_top.v: $(ECO_DATABASE)/final.def
	@mkdir -p $(ECO_HANDOFF)
	echo 'read_db $(ECO_DATABASE)/final.odb; write_verilog -remove_cells {$(FILL_MASTERS)} $@' > $(ECO_HANDOFF)/netlist.tcl
	$(call layout_script,$(ECO_HANDOFF)/netlist.tcl,$(ECO_HANDOFF)/netlist.log)

$(ECO_HANDOFF)/ist_top_chains.txt: $(ECO_HANDOFF)/ist_top.v scripts/chain_description.py constraints/shift.sdc constraints/capture.sdc
	python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc --output $@

$(ECO_HANDOFF)/ist_top_typ.spef: $(ECO_DATABASE)/final.def flow/extract_view.tcl
	@mkdir -p $(ECO_HANDOFF)
	VIEW_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' VIEW_DEF=$< VIEW_RULES=$(RC_RULES) VIEW_SPEF=$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract_view.tcl > $(ECO_HANDOFF)/extract.log 2>&1 \
	  || { tail -n 30 $(ECO_HANDOFF)/extract.log; exit 1; }

$(ECO_HANDOFF)/ist_top_slow.spef $(ECO_HANDOFF)/ist_top_fast.spef: $(ECO_HANDOFF)/ist_top_%.spef: $(ECO_HANDOFF)/ist_top_typ.spef flow/spef_scale.py
	python3 flow/spef_scale.py $< $@ $(SPEF_SCALE_$*)

$(ECO_HANDOFF)/ist_top_%.lib: $(ECO_HANDOFF)/ist_top_%.spef $(ECO_DATABASE)/final.def flow/timing_view.tcl $(SDC_FILES)
	VIEW_CORNER=$* VIEW_LIBS='$(KIT_LIBS_$*)' VIEW_ODB=$(ECO_DATABASE)/final.odb VIEW_SPEF=$< VIEW_SDC=constraints/func.sdc VIEW_LIB=$@ \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/timing_view.tcl > $(ECO_HANDOFF)/view_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_HANDOFF)/view_$*.log; exit 1; }

$(ECO_HANDOFF)/ist_top_%.sdc: $(ECO_HANDOFF)/ist_top_slow.spef $(ECO_DATABASE)/final.def flow/mode_sdc.tcl $(SDC_FILES)
	VIEW_LIBS='$(KIT_SLOW_LIBS)' VIEW_ODB=$(ECO_DATABASE)/final.odb VIEW_SPEF=$< VIEW_SDC=constraints/$*.sdc VIEW_OUT=$@ \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/mode_sdc.tcl > $(ECO_HANDOFF)/sdc_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_HANDOFF)/sdc_$*.log; exit 1; }

# Checks of the views, as for release 1.1
.PHONY: eco-check-views eco-check-abstract eco-check-timing-models eco-check-chains eco-check-spef eco-drc-extra

eco-check-views: eco-check-abstract eco-check-timing-models eco-check-chains eco-check-spef
ECO_SIGNOFF_CHECKS += eco-check-abstract test-check-abstract eco-check-timing-models test-check-timing-model \
	eco-check-chains test-check-chains eco-check-spef test-check-spef

eco-check-abstract: $(ECO_HANDOFF)/ist_top.lef $(ECO_DATABASE)/final.def
	@mkdir -p $(ECO_VIEWS)
	set -o pipefail; python3 scripts/check_abstract.py --lef $< --def $(ECO_DATABASE)/final.def | tee $(ECO_VIEWS)/abstract.txt

eco-check-timing-models: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_VIEWS)/timing_model_$(corner).txt)

$(ECO_VIEWS)/timing_model_%.txt: $(ECO_HANDOFF)/ist_top_%.lib $(ECO_HANDOFF)/ist_top_%.spef $(ECO_HANDOFF)/ist_top.v \
	$(ECO_DATABASE)/final.def scripts/check_timing_model.py
	@mkdir -p $(ECO_VIEWS)
	set -o pipefail; python3 scripts/check_timing_model.py --def $(ECO_DATABASE)/final.def --netlist $(ECO_HANDOFF)/ist_top.v \
	  --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --threads $(VIEW_THREADS) --corner $* --model $< --libs $(KIT_LIBS_$*) \
	  --spef $(ECO_HANDOFF)/ist_top_$*.spef --work $(ECO_VIEWS)/timing_model_$* | tee $@.new
	mv $@.new $@

eco-check-chains: $(ECO_HANDOFF)/ist_top.v
	@mkdir -p $(ECO_VIEWS)
	set -o pipefail; python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc | tee $(ECO_VIEWS)/chains.txt

eco-check-spef: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/ist_top_$(corner).spef)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) name=$(SIGNOFF_CORNER_slow);; typ) name=$(SIGNOFF_CORNER_typ);; fast) name=$(SIGNOFF_CORNER_fast);; esac; \
	  python3 scripts/compare_spef.py $(ECO_HANDOFF)/ist_top_$$corner.spef $(ECO_SIGNOFF_PARASITICS)/$$name.spef || status=1; \
	done; exit $$status

# The kit's DRC decks with the extra rules on the ECO's GDS, in the background, with the record in
# $(ECO_DRC_EXTRA)/summary.txt. Release 1.1's run left one deck unfinished after two hours, so the limit is five.
ECO_DRC_EXTRA = $(ECO_BUILD)/drc_extra
ECO_DRC_EXTRA_TIMEOUT ?= 18000

eco-drc-extra: $(ECO_DATABASE)/final.def
	@mkdir -p $(ECO_DRC_EXTRA)
	nohup $(PYTHON_EXE) scripts/drc_extra.py --gds $(ECO_DATABASE)/final.gds --run-dir $(ECO_DRC_EXTRA)/run --timeout $(ECO_DRC_EXTRA_TIMEOUT) \
	  --jobs $(DRC_EXTRA_JOBS) --deck-threads $(DRC_EXTRA_THREADS) --summary $(ECO_DRC_EXTRA)/summary.txt > $(ECO_DRC_EXTRA)/drc_extra.log 2>&1 < /dev/null &
	@echo "the decks run in the background; their record will be $(ECO_DRC_EXTRA)/summary.txt"
