# Hand-off views of release 2.1 from the change's database, their checks, and the kit's extra DRC decks on its GDS
# Release 2.1 only: it builds and signs off from commit 344926a, whose sources are version 2 with the patches of eco/,
# and is no part of this tree's build or CI.

CHANGE_DATABASE ?= $(CHANGE_BUILD)/results
CHANGE_HANDOFF ?= $(CHANGE_BUILD)/handoff
CHANGE_CHECKS ?= $(CHANGE_BUILD)/checks
CHANGE_VIEWS = $(CHANGE_CHECKS)/views
CHANGE_USED = $(CHANGE_DATABASE)/used_spares.txt

# Parasitics of the change's sign-off run, which the hand-off SPEFs must match
CHANGE_SIGNOFF_PARASITICS ?= build/signoff/ist_top_eco/parasitics

# Views, the same set as release 2.0's
.PHONY: change-handoff
change-handoff: $(CHANGE_HANDOFF)/ist_top.gds $(CHANGE_HANDOFF)/ist_top.lef $(CHANGE_HANDOFF)/ist_top.v \
	$(CHANGE_HANDOFF)/ist_top_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(CHANGE_HANDOFF)/ist_top_$(corner).lib $(CHANGE_HANDOFF)/ist_top_$(corner).spef) \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(CHANGE_HANDOFF)/ist_top_$(grade)_$(mode).sdc)) \
	$(CHANGE_HANDOFF)/ist_top_spares.txt

$(CHANGE_HANDOFF)/ist_top.gds: $(CHANGE_DATABASE)/final.def
	@mkdir -p $(CHANGE_HANDOFF)
	cp $(CHANGE_DATABASE)/final.gds $@

$(CHANGE_HANDOFF)/ist_top.lef: $(CHANGE_DATABASE)/final.def
	@mkdir -p $(CHANGE_HANDOFF)
	echo 'read_db $(CHANGE_DATABASE)/final.odb; write_abstract_lef -bloat_occupied_layers $@' > $(CHANGE_HANDOFF)/abstract.tcl
	$(call layout_script,$(CHANGE_HANDOFF)/abstract.tcl,$(CHANGE_HANDOFF)/abstract.log)

$(CHANGE_HANDOFF)/ist_top.v: $(CHANGE_DATABASE)/final.def
	@mkdir -p $(CHANGE_HANDOFF)
	echo 'read_db $(CHANGE_DATABASE)/final.odb; write_verilog -remove_cells {$(FILL_MASTERS)} $@' > $(CHANGE_HANDOFF)/netlist.tcl
	$(call layout_script,$(CHANGE_HANDOFF)/netlist.tcl,$(CHANGE_HANDOFF)/netlist.log)

$(CHANGE_HANDOFF)/ist_top_chains.txt: $(CHANGE_HANDOFF)/ist_top.v scripts/chain_description.py constraints/shift.sdc \
	constraints/capture.sdc
	python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc --used $(CHANGE_USED) --output $@

# Spare list with a sixth column, "spare" or "used" and the function from the change's used list. The marking is
# added here rather than in flow/spare_list.tcl, because that file is an input of release 2.0's placement stamp and an
# edit to it would rebuild release 2.0 from placement on.
CHANGE_MARK_USED = awk 'FNR == NR { if ($$1 !~ /^\#/ && NF) { master[$$2] = $$3; role[$$2] = $$4 } next } \
	/^\#/ { print $$0 " use"; next } \
	{ seen[$$2] = $$3; print $$0 " " ($$2 in role ? "used " role[$$2] : "spare") } \
	END { for (name in role) if (seen[name] != master[name]) { \
	  print "FAIL " name " of the used list is no " master[name] " of the spare list" > "/dev/stderr"; failed = 1 } \
	  exit failed }'

$(CHANGE_HANDOFF)/ist_top_spares.txt: $(CHANGE_DATABASE)/final.def flow/spare_list.tcl
	@mkdir -p $(CHANGE_HANDOFF)
	echo 'read_db $(CHANGE_DATABASE)/final.odb; source flow/spare_list.tcl; write_spare_list $(CHANGE_HANDOFF)/spare_list.txt' \
	  > $(CHANGE_HANDOFF)/spare_list.tcl
	$(call layout_script,$(CHANGE_HANDOFF)/spare_list.tcl,$(CHANGE_HANDOFF)/spare_list.log)
	$(CHANGE_MARK_USED) $(CHANGE_USED) $(CHANGE_HANDOFF)/spare_list.txt > $@

# Parasitics as for release 2.0: the kit's nominal rules for the typical corner, scaled for the others
$(CHANGE_HANDOFF)/ist_top_typ.spef: $(CHANGE_DATABASE)/final.def flow/extract_view.tcl
	@mkdir -p $(CHANGE_HANDOFF)
	VIEW_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' VIEW_DEF=$(CHANGE_DATABASE)/final.def VIEW_RULES=$(RC_RULES) VIEW_SPEF=$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract_view.tcl > $(CHANGE_HANDOFF)/extract.log 2>&1 \
	  || { tail -n 30 $(CHANGE_HANDOFF)/extract.log; exit 1; }

$(CHANGE_HANDOFF)/ist_top_slow.spef $(CHANGE_HANDOFF)/ist_top_fast.spef: $(CHANGE_HANDOFF)/ist_top_%.spef: \
	$(CHANGE_HANDOFF)/ist_top_typ.spef flow/spef_scale.py
	python3 flow/spef_scale.py $< $@ $(SPEF_SCALE_$*)

# Timing model of each corner, each in a session of its own
$(CHANGE_HANDOFF)/ist_top_%.lib: $(CHANGE_HANDOFF)/ist_top_%.spef $(CHANGE_DATABASE)/final.def flow/timing_view.tcl $(SDC_FILES)
	GRADE=133 VIEW_CORNER=$* VIEW_LIBS='$(KIT_LIBS_$*)' VIEW_ODB=$(CHANGE_DATABASE)/final.odb VIEW_SPEF=$< \
	  VIEW_SDC=constraints/func.sdc VIEW_LIB=$@ \
	  $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/timing_view.tcl > $(CHANGE_HANDOFF)/view_$*.log 2>&1 \
	  || { tail -n 30 $(CHANGE_HANDOFF)/view_$*.log; exit 1; }

# Constraints of each mode of each grade, resolved against the change's clock tree at the slow corner
define change_mode_sdc
$(CHANGE_HANDOFF)/ist_top_$(1)_$(2).sdc: $(CHANGE_HANDOFF)/ist_top_slow.spef $(CHANGE_DATABASE)/final.def flow/mode_sdc.tcl $(SDC_FILES)
	GRADE=$(1) VIEW_LIBS='$(KIT_SLOW_LIBS)' VIEW_ODB=$(CHANGE_DATABASE)/final.odb VIEW_SPEF=$$< VIEW_SDC=constraints/$(2).sdc \
	  VIEW_OUT=$$@ $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) flow/mode_sdc.tcl > $(CHANGE_HANDOFF)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(CHANGE_HANDOFF)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call change_mode_sdc,$(grade),$(mode)))))

# ---------------------------------------------------------------- checks of the views
.PHONY: change-check-views change-check-abstract change-check-timing-models change-check-chains change-check-spef \
	change-check-mode-sdc change-check-spares test-check-spares-used test-spare-list-used change-drc-extra

change-check-views: change-check-abstract change-check-timing-models change-check-chains change-check-spef \
	change-check-mode-sdc change-check-spares
CHANGE_SIGNOFF_CHECKS += change-check-abstract test-check-abstract change-check-timing-models test-check-timing-model \
	change-check-chains test-check-chains change-check-spef test-check-spef change-check-mode-sdc test-check-mode-sdc \
	change-check-spares test-check-spares test-check-spares-used test-spare-list-used

change-check-abstract: $(CHANGE_HANDOFF)/ist_top.lef $(CHANGE_DATABASE)/final.def
	@mkdir -p $(CHANGE_VIEWS)
	set -o pipefail; python3 scripts/check_abstract.py --lef $< --def $(CHANGE_DATABASE)/final.def | tee $(CHANGE_VIEWS)/abstract.txt

change-check-timing-models: $(foreach corner,$(HANDOFF_CORNERS),$(CHANGE_VIEWS)/timing_model_$(corner).txt)

$(CHANGE_VIEWS)/timing_model_%.txt: $(CHANGE_HANDOFF)/ist_top_%.lib $(CHANGE_HANDOFF)/ist_top_%.spef $(CHANGE_HANDOFF)/ist_top.v \
	$(CHANGE_DATABASE)/final.def scripts/check_timing_model.py
	@mkdir -p $(CHANGE_VIEWS)
	set -o pipefail; python3 scripts/check_timing_model.py --def $(CHANGE_DATABASE)/final.def --netlist $(CHANGE_HANDOFF)/ist_top.v \
	  --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --threads $(VIEW_THREADS) --corner $* --model $< --libs $(KIT_LIBS_$*) \
	  --spef $(CHANGE_HANDOFF)/ist_top_$*.spef --work $(CHANGE_VIEWS)/timing_model_$* | tee $@.new
	mv $@.new $@

change-check-chains: $(CHANGE_HANDOFF)/ist_top.v
	@mkdir -p $(CHANGE_VIEWS)
	set -o pipefail; python3 scripts/chain_description.py --netlist $< --liberty $(firstword $(KIT_SLOW_LIBS)) \
	  --shift constraints/shift.sdc --capture constraints/capture.sdc --used $(CHANGE_USED) | tee $(CHANGE_VIEWS)/chains.txt

change-check-spef: $(foreach corner,$(HANDOFF_CORNERS),$(CHANGE_HANDOFF)/ist_top_$(corner).spef)
	@mkdir -p $(CHANGE_VIEWS)
	@set -o pipefail; { status=0; for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) name=$(SIGNOFF_CORNER_slow);; typ) name=$(SIGNOFF_CORNER_typ);; fast) name=$(SIGNOFF_CORNER_fast);; esac; \
	  python3 scripts/compare_spef.py $(CHANGE_HANDOFF)/ist_top_$$corner.spef $(CHANGE_SIGNOFF_PARASITICS)/$$name.spef || status=1; \
	done; exit $$status; } | tee $(CHANGE_VIEWS)/spef.txt

CHANGE_MODE_SDC_FILES = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(CHANGE_HANDOFF)/ist_top_$(grade)_$(mode).sdc))

change-check-mode-sdc: $(CHANGE_MODE_SDC_FILES) $(CHANGE_HANDOFF)/ist_top.v $(CHANGE_HANDOFF)/ist_top_slow.spef
	@mkdir -p $(CHANGE_VIEWS)
	set -o pipefail; python3 scripts/check_mode_sdc.py --netlist $(CHANGE_HANDOFF)/ist_top.v --spef $(CHANGE_HANDOFF)/ist_top_slow.spef \
	  --libs $(KIT_SLOW_LIBS) --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --threads $(VIEW_THREADS) --sdc $(CHANGE_MODE_SDC_FILES) \
	  --work $(CHANGE_VIEWS)/mode_sdc | tee $(CHANGE_VIEWS)/mode_sdc.txt

# Spare list against the change's DEF, its chains and its used list
CHANGE_SPARE_CHECK = python3 scripts/check_spares.py --def $(CHANGE_DATABASE)/final.def --chains $(CHANGE_HANDOFF)/ist_top_chains.txt \
	--lef $(KIT_CELL_LEFS) --groups $(SPARE_GROUPS)

change-check-spares: $(CHANGE_HANDOFF)/ist_top_spares.txt $(CHANGE_HANDOFF)/ist_top_chains.txt
	@mkdir -p $(CHANGE_VIEWS)
	set -o pipefail; $(CHANGE_SPARE_CHECK) --list $< --used $(CHANGE_USED) | tee $(CHANGE_VIEWS)/spares.txt

# Passes only if the check fails on the list with the first used cell marked spare against a used list that also
# names an unused spare flop and a cell that is no spare, and on the list against a used list without the flops
test-check-spares-used: $(CHANGE_HANDOFF)/ist_top_spares.txt $(CHANGE_HANDOFF)/ist_top_chains.txt
	$(call change_used_faults)
	@first=$$(awk '$$6 == "used" { print $$2; exit }' $<); echo $$first > $(CHANGE_USED_FAULTS)/first_used.txt; \
	  awk -v name=$$first '$$2 == name { $$0 = $$1 " " $$2 " " $$3 " " $$4 " " $$5 " spare" } { print }' $< \
	  > $(CHANGE_USED_FAULTS)/spares_unmarked.txt
	@if $(CHANGE_SPARE_CHECK) --list $(CHANGE_USED_FAULTS)/spares_unmarked.txt --used $(CHANGE_USED_FAULTS)/extra.txt \
	  > $(CHANGE_USED_FAULTS)/spares_extra.log; then \
	  cat $(CHANGE_USED_FAULTS)/spares_extra.log; echo "the spare check passed a list with planted faults"; exit 1; fi
	@flop=$$(cat $(CHANGE_USED_FAULTS)/free_flop.txt); first=$$(cat $(CHANGE_USED_FAULTS)/first_used.txt); \
	for fault in "$$first is used as " "$$flop is used as planted_flag, but the list marks it spare" \
	  "$$flop is used, but every input of it is still tied" "$$flop is a used flop on no scan chain" \
	  "u_command.planted_inverter of the used list is not a spare cell of the DEF"; do \
	  grep -qF "FAIL $$fault" $(CHANGE_USED_FAULTS)/spares_extra.log \
	    || { cat $(CHANGE_USED_FAULTS)/spares_extra.log; echo "missed: $$fault"; exit 1; }; \
	done
	@if $(CHANGE_SPARE_CHECK) --list $< --used $(CHANGE_USED_FAULTS)/no_flops.txt > $(CHANGE_USED_FAULTS)/spares_no_flops.log; then \
	  cat $(CHANGE_USED_FAULTS)/spares_no_flops.log; echo "the spare check passed used flops that the used list leaves out"; exit 1; fi
	@grep -qE '^FAIL [0-9]+ inputs of unused spares are not tied' $(CHANGE_USED_FAULTS)/spares_no_flops.log \
	  && grep -qE '^FAIL spare_[0-9]+_flop[01] is on a scan chain' $(CHANGE_USED_FAULTS)/spares_no_flops.log \
	  || { cat $(CHANGE_USED_FAULTS)/spares_no_flops.log; echo "missed: the used flops as untied spares on a chain"; exit 1; }
	@echo "the spare check found every planted fault"

# Passes only if the marking puts the used cells of the small list apart and stops on a used cell that is no spare
test-spare-list-used:
	@mkdir -p $(CHANGE_CHECKS)
	@$(CHANGE_MARK_USED) tests/cases/used_spares_breakdown.txt tests/cases/used_spares_list.txt > $(CHANGE_CHECKS)/spare_list_used.txt \
	  || { echo "the marking failed on the small list"; exit 1; }
	@for line in '# group instance master x_um y_um use' '00 spare_00_gate sg13g2_slgcp_1 13.000 3.780 used hold_clock' \
	  '00 spare_00_flop1 sg13g2_sdfrbpq_1 11.000 3.780 spare'; do \
	  grep -qxF "$$line" $(CHANGE_CHECKS)/spare_list_used.txt || { cat $(CHANGE_CHECKS)/spare_list_used.txt; echo "missed: $$line"; exit 1; }; \
	done
	@[ $$(grep -c ' used ' $(CHANGE_CHECKS)/spare_list_used.txt) -eq 4 ] \
	  || { cat $(CHANGE_CHECKS)/spare_list_used.txt; echo "not 4 cells marked used"; exit 1; }
	@if $(CHANGE_MARK_USED) tests/cases/used_spares_breakdown_bad.txt tests/cases/used_spares_list.txt \
	  > $(CHANGE_CHECKS)/spare_list_used_bad.txt 2> $(CHANGE_CHECKS)/spare_list_used_bad.log; then \
	  cat $(CHANGE_CHECKS)/spare_list_used_bad.log; echo "the marking passed a used list that names a flop of the logic"; exit 1; fi
	@grep -qxF 'FAIL f1 of the used list is no sg13g2_sdfrbpq_1 of the spare list' $(CHANGE_CHECKS)/spare_list_used_bad.log \
	  || { cat $(CHANGE_CHECKS)/spare_list_used_bad.log; echo "missed: f1"; exit 1; }
	@echo "the marking set the used cells apart and stopped on the flop of the logic"

# The kit's DRC decks with the extra rules on the change's GDS, in the background, with the record in
# $(CHANGE_DRC_EXTRA)/summary.txt. The limit is release 2.0's five hours.
CHANGE_DRC_EXTRA ?= $(CHANGE_CHECKS)/drc_extra
CHANGE_DRC_EXTRA_TIMEOUT ?= $(DRC_EXTRA_TIMEOUT)

change-drc-extra: $(CHANGE_HANDOFF)/ist_top.gds
	@mkdir -p $(CHANGE_DRC_EXTRA)
	nohup $(PYTHON_EXE) scripts/drc_extra.py --gds $< --run-dir $(CHANGE_DRC_EXTRA)/run --timeout $(CHANGE_DRC_EXTRA_TIMEOUT) \
	  --jobs $(DRC_EXTRA_JOBS) --deck-threads $(DRC_EXTRA_THREADS) --summary $(CHANGE_DRC_EXTRA)/summary.txt \
	  > $(CHANGE_DRC_EXTRA)/drc_extra.log 2>&1 < /dev/null &
	@echo "the decks run in the background; their record will be $(CHANGE_DRC_EXTRA)/summary.txt"
