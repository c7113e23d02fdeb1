# Project checks on the change's database, with the version 3 sources at both grades
# Release 2.1 only: it builds and signs off from commit 344926a, whose sources are version 2 with the patches of eco/,
# and is no part of this tree's build or CI.

# CHANGE_DATABASE and CHANGE_CLOCK_REPORT can name a trial database (final.def, final.odb, final.v, scan_chains.txt,
# used_spares.txt) and its clock report, CHANGE_HANDOFF views built from it and CHANGE_CHECKS a folder for the results.
CHANGE_DATABASE ?= $(CHANGE_BUILD)/results
CHANGE_HANDOFF ?= $(CHANGE_BUILD)/handoff
CHANGE_CLOCK_REPORT ?= $(CHANGE_BUILD)/change_clock.txt
CHANGE_CHECK_SOURCES ?= $(CHANGE_SRC)
CHANGE_GRADE_DESIGN ?= $(CHANGE_BUILD)/grade133/design.json
CHANGE_CHECKS ?= $(CHANGE_BUILD)/checks
CHANGE_USED = $(CHANGE_DATABASE)/used_spares.txt

# The change keeps release 2.0's floorplan, so its scan-inserted area is that of release 2.0 and the used spares
CHANGE_FLOORPLAN ?= $(RESULTS)/2_floorplan.def

CHANGE_SIGNOFF_CHECKS += change-scan-shift test-scan-shift test-scan-shift-used change-xprop-reset test-xprop-reset \
	change-enable-counts test-enable-counts change-enable-counts-133 change-power-ratio test-power-ratio \
	change-power-ratio-133 change-gating-share test-gating-share test-gating-share-used change-check-floorplan \
	test-check-floorplan test-check-floorplan-used change-clock-check test-clock-check change-hold-report \
	test-hold-report change-cell-breakdown test-cell-breakdown test-cell-breakdown-used

.PHONY: change-scan-shift change-xprop-reset change-enable-counts change-enable-counts-133 change-power-ratio \
	change-power-ratio-133 change-gating-share change-check-floorplan change-clock-check change-hold-report \
	change-cell-breakdown test-scan-shift-used test-gating-share-used test-check-floorplan-used test-cell-breakdown-used

# Every chain of the change's netlist, with the used spare flops as scan flops
change-scan-shift: $(CHANGE_DATABASE)/final.def $(CHANGE_CHECK_SOURCES)/design.json
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST)' --netlist $(CHANGE_DATABASE)/final.v \
	  --chains $(CHANGE_DATABASE)/scan_chains.txt --used $(CHANGE_USED) --sources $(CHANGE_CHECK_SOURCES) \
	  --build $(CHANGE_CHECKS)/scan_shift | tee $(CHANGE_CHECKS)/scan_shift.txt

# Control outputs after reset from an unknown start, on the version 3 RTL and on the change's netlist
change-xprop-reset: $(CHANGE_DATABASE)/final.def $(CHANGE_CHECK_SOURCES)/design.json
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; python3 scripts/xprop_reset.py --rtl --simulator '$(SIM_FOUR_STATE)' --sources $(CHANGE_CHECK_SOURCES) \
	  --build $(CHANGE_CHECKS)/xprop_reset_rtl | tee $(CHANGE_CHECKS)/xprop_reset_rtl.txt
	set -o pipefail; python3 scripts/xprop_reset.py --simulator '$(SIM_NETLIST)' --netlist $(CHANGE_DATABASE)/final.v \
	  --sources $(CHANGE_CHECK_SOURCES) --build $(CHANGE_CHECKS)/xprop_reset | tee $(CHANGE_CHECKS)/xprop_reset.txt

# SRAM enables in the version 3 bench's runs on the version 3 RTL, at each grade's clk_core period
change-enable-counts: $(CHANGE_CHECK_SOURCES)/design.json
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; python3 scripts/enable_counts.py --threads $(CHECK_THREADS) --sources $(CHANGE_CHECK_SOURCES) \
	  --build $(CHANGE_CHECKS)/enable_counts | tee $(CHANGE_CHECKS)/enable_counts.txt

change-enable-counts-133: $(CHANGE_CHECK_SOURCES)/design.json $(CHANGE_GRADE_DESIGN)
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; python3 scripts/enable_counts.py --threads $(CHECK_THREADS) --sources $(CHANGE_CHECK_SOURCES) \
	  --design $(CHANGE_GRADE_DESIGN) --build $(CHANGE_CHECKS)/enable_counts_133 | tee $(CHANGE_CHECKS)/enable_counts_133.txt

# Idle and quarter-rate power against full load, from the version 3 bench on the change's netlist. The typical SPEF
# is named, because the check would otherwise take release 2.0's hand-off SPEF for any final.def.
CHANGE_POWER = python3 scripts/power_ratio.py --simulator '$(SIM_NETLIST)' --threads $(CHECK_THREADS) \
	--def $(CHANGE_DATABASE)/final.def --spef $(CHANGE_HANDOFF)/ist_top_typ.spef --sources $(CHANGE_CHECK_SOURCES)

change-power-ratio: $(CHANGE_DATABASE)/final.def $(CHANGE_HANDOFF)/ist_top_typ.spef $(CHANGE_CHECK_SOURCES)/design.json
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; GRADE=120 $(CHANGE_POWER) --build $(CHANGE_CHECKS)/power_ratio | tee $(CHANGE_CHECKS)/power_ratio.txt

change-power-ratio-133: $(CHANGE_DATABASE)/final.def $(CHANGE_HANDOFF)/ist_top_typ.spef $(CHANGE_CHECK_SOURCES)/design.json \
	$(CHANGE_GRADE_DESIGN)
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; GRADE=133 $(CHANGE_POWER) --design $(CHANGE_GRADE_DESIGN) --build $(CHANGE_CHECKS)/power_ratio_133 \
	  | tee $(CHANGE_CHECKS)/power_ratio_133.txt

# Flops behind clock gates, the used spare flops among them
change-gating-share: $(CHANGE_DATABASE)/final.def
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; python3 scripts/gating_share.py $(CHANGE_DATABASE)/final.v --used $(CHANGE_USED) \
	  | tee $(CHANGE_CHECKS)/gating_share.txt

# Floorplan and scan targets on the change's layout
change-check-floorplan: $(CHANGE_DATABASE)/final.def $(CHANGE_FLOORPLAN)
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; python3 scripts/check_floorplan.py --placed $(CHANGE_DATABASE)/final.def --floorplan $(CHANGE_FLOORPLAN) \
	  --limits signoff/ist_top_eco.limits.toml --lef $(KIT_CELL_LEFS) --used $(CHANGE_USED) \
	  --summary $(CHANGE_CHECKS)/floorplan_summary.json | tee $(CHANGE_CHECKS)/floorplan.txt

# Latency, skew and fanout of each clock, from the clock report of the change
change-clock-check: $(CHANGE_DATABASE)/final.def
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; python3 scripts/clock_check.py $(CHANGE_CLOCK_REPORT) | tee $(CHANGE_CHECKS)/clock_check.txt

# Hold buffers of the change's layout. Release 2.0's final layout counts as a stage, so that its own hold buffers
# stand apart from any that the change adds, which the report lists as added after routing.
CHANGE_HOLD_STAGES = placement_repair=$(RESULTS)/placed.def clock_tree=$(RESULTS)/4_cts.def \
	global_route=$(RESULTS)/5_1_grt.def route=$(RESULTS)/routed.def release_2.0=$(RESULTS)/final.def

change-hold-report: $(CHANGE_DATABASE)/final.def $(CHANGE_HANDOFF)/ist_top_fast.spef
	$(MAKE) --no-print-directory hold-report HOLD_DEF=$(CHANGE_DATABASE)/final.def HOLD_ODB=$(CHANGE_DATABASE)/final.odb \
	  HOLD_SPEF=$(CHANGE_HANDOFF)/ist_top_fast.spef HOLD_STAGES='$(CHANGE_HOLD_STAGES)' HOLD_WORK=$(CHANGE_CHECKS)/hold

# Cells of the change's layout by kind, the used spares in the rows of their kind. Release 2.0's final layout counts
# as a stage, and release 2.0's own table, where cell-breakdown has written one, is printed beside this one.
CHANGE_CELLS_STAGES = $(CELLS_STAGES) release_2.0=$(RESULTS)/final.def
CHANGE_CELLS_BEFORE ?= $(wildcard $(FLOW_BUILD)/cell_breakdown.json)

change-cell-breakdown: $(CHANGE_DATABASE)/final.def
	@mkdir -p $(CHANGE_CHECKS)
	set -o pipefail; python3 scripts/cell_breakdown.py $(CHANGE_DATABASE)/final.def --liberty $(KIT_TYP_LIBS) \
	  --synthesized $(RESULTS)/synth.v $(foreach stage,$(CHANGE_CELLS_STAGES),--stage $(stage)) --used $(CHANGE_USED) \
	  $(if $(CHANGE_CELLS_BEFORE),--before $(CHANGE_CELLS_BEFORE)) --json $(CHANGE_CHECKS)/cell_breakdown.json \
	  | tee $(CHANGE_CHECKS)/cell_breakdown.txt

# Used lists with planted faults, written from the change's own: no_flops.txt leaves the used flops out, so that they
# count as spares on a chain, and extra.txt adds a spare flop that is on no chain and a cell that is no spare.
CHANGE_USED_FAULTS = $(CHANGE_CHECKS)/used_faults
CHANGE_FREE_FLOP = $$(for group in $$(seq -w 0 99); do \
	  grep -q " spare_$${group}_flop0 " $(CHANGE_USED) || { echo spare_$${group}_flop0; break; }; done)

define change_used_faults
	@mkdir -p $(CHANGE_USED_FAULTS)
	@grep -v '_flop[01] ' $(CHANGE_USED) > $(CHANGE_USED_FAULTS)/no_flops.txt
	@flop=$(CHANGE_FREE_FLOP); echo $$flop > $(CHANGE_USED_FAULTS)/free_flop.txt; \
	  { cat $(CHANGE_USED); echo "$${flop:6:2} $$flop sg13g2_sdfrbpq_1 planted_flag"; \
	  echo "00 u_command.planted_inverter sg13g2_inv_1 planted_inverter"; } > $(CHANGE_USED_FAULTS)/extra.txt
endef

# Passes only if the floorplan check fails on the used flops counted as spares on a chain, on a used spare flop that
# is on no chain, on a used cell that is no spare and on a summary whose chain of used flops outgrows the clk_fabric
# chain
test-check-floorplan-used: $(CHANGE_DATABASE)/final.def $(CHANGE_FLOORPLAN)
	$(call change_used_faults)
	@for faults in no_flops extra; do \
	  if python3 scripts/check_floorplan.py --placed $(CHANGE_DATABASE)/final.def --floorplan $(CHANGE_FLOORPLAN) \
	    --limits signoff/ist_top_eco.limits.toml --lef $(KIT_CELL_LEFS) --used $(CHANGE_USED_FAULTS)/$$faults.txt \
	    --summary $(CHANGE_USED_FAULTS)/floorplan_$$faults.json > $(CHANGE_USED_FAULTS)/floorplan_$$faults.log; then \
	    cat $(CHANGE_USED_FAULTS)/floorplan_$$faults.log; echo "the floorplan check passed the used list $$faults.txt"; exit 1; fi; \
	done
	@grep -qE '^FAIL [0-9]+ spare flops are on a scan chain' $(CHANGE_USED_FAULTS)/floorplan_no_flops.log \
	  || { cat $(CHANGE_USED_FAULTS)/floorplan_no_flops.log; echo "missed: the used flops as spares on a chain"; exit 1; }
	@for fault in "used spare flop $$(cat $(CHANGE_USED_FAULTS)/free_flop.txt) is on no scan chain" \
	  "u_command.planted_inverter of the used list is not a spare cell"; do \
	  grep -qF "FAIL $$fault" $(CHANGE_USED_FAULTS)/floorplan_extra.log \
	    || { cat $(CHANGE_USED_FAULTS)/floorplan_extra.log; echo "missed: $$fault"; exit 1; }; \
	done
	@python3 -c 'import json, sys; summary = json.load(open(sys.argv[1])); grown = next(c for c in summary["chains"] if c["used"]); \
	  grown["length"] = summary["chains"][-1]["length"] + 1; json.dump(summary, open(sys.argv[2], "w"))' \
	  $(CHANGE_USED_FAULTS)/floorplan_extra.json $(CHANGE_USED_FAULTS)/floorplan_long.json
	@if python3 scripts/check_floorplan.py --summary $(CHANGE_USED_FAULTS)/floorplan_long.json > $(CHANGE_USED_FAULTS)/floorplan_long.log; then \
	  cat $(CHANGE_USED_FAULTS)/floorplan_long.log; echo "the floorplan check passed a chain longer than the clk_fabric chain"; exit 1; fi
	@grep -qE '^FAIL chain [0-9]+ is [0-9]+ flops long with the used spare flops, longer than the [0-9]+ of the clk_fabric chain' \
	  $(CHANGE_USED_FAULTS)/floorplan_long.log || { cat $(CHANGE_USED_FAULTS)/floorplan_long.log; echo "missed: the long chain"; exit 1; }
	@echo "the floorplan check found the used flops left as spares, the used flop off the chains, the cell that is no spare and the long chain"

# Passes only if the scan check refuses the same lists before it simulates
test-scan-shift-used: $(CHANGE_DATABASE)/final.def $(CHANGE_CHECK_SOURCES)/design.json
	$(call change_used_faults)
	@for faults in no_flops extra; do \
	  if python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST)' --netlist $(CHANGE_DATABASE)/final.v \
	    --chains $(CHANGE_DATABASE)/scan_chains.txt --used $(CHANGE_USED_FAULTS)/$$faults.txt --sources $(CHANGE_CHECK_SOURCES) \
	    --build $(CHANGE_USED_FAULTS)/scan_shift_$$faults > $(CHANGE_USED_FAULTS)/scan_shift_$$faults.log 2>&1; then \
	    cat $(CHANGE_USED_FAULTS)/scan_shift_$$faults.log; echo "the scan check passed the used list $$faults.txt"; exit 1; fi; \
	  grep -qF 'nothing was simulated' $(CHANGE_USED_FAULTS)/scan_shift_$$faults.log \
	    || { cat $(CHANGE_USED_FAULTS)/scan_shift_$$faults.log; echo "the scan check simulated with $$faults.txt"; exit 1; }; \
	done
	@grep -qE '^FAIL [0-9]+ spare flops on a chain' $(CHANGE_USED_FAULTS)/scan_shift_no_flops.log \
	  || { cat $(CHANGE_USED_FAULTS)/scan_shift_no_flops.log; echo "missed: the used flops as spares on a chain"; exit 1; }
	@for fault in "1 flops on no chain, first $$(cat $(CHANGE_USED_FAULTS)/free_flop.txt)" \
	  "u_command.planted_inverter of the used list is not a spare cell"; do \
	  grep -qF "FAIL $$fault" $(CHANGE_USED_FAULTS)/scan_shift_extra.log \
	    || { cat $(CHANGE_USED_FAULTS)/scan_shift_extra.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the scan check refused the used flops left as spares, the used flop off the chains and the cell that is no spare"

# Passes only if the small case counts its used spare group among the flops, which lifts it over the target, and a
# used list that names an inverter of the logic is refused
test-gating-share-used:
	@mkdir -p $(CHANGE_CHECKS)
	@python3 scripts/gating_share.py tests/cases/spare_gating.v --used tests/cases/used_spares_gating.txt \
	  > $(CHANGE_CHECKS)/gating_used.log || { cat $(CHANGE_CHECKS)/gating_used.log; echo "the gating check failed the used group"; exit 1; }
	@for line in 'flops 11' 'flops behind a clock gate 10' 'spare flops 0 and spare clock gates 0, not counted' \
	  'used spares: 2 flops, 2 of them behind a clock gate, and 1 clock gates, counted above'; do \
	  grep -qxF "$$line" $(CHANGE_CHECKS)/gating_used.log || { cat $(CHANGE_CHECKS)/gating_used.log; echo "missed: $$line"; exit 1; }; \
	done
	@if python3 scripts/gating_share.py tests/cases/spare_gating.v --used tests/cases/used_spares_gating_bad.txt \
	  > $(CHANGE_CHECKS)/gating_used_bad.log; then \
	  cat $(CHANGE_CHECKS)/gating_used_bad.log; echo "the gating check took an inverter of the logic as a used spare"; exit 1; fi
	@grep -qxF 'FAIL count_inverter of the used list is not a spare cell' $(CHANGE_CHECKS)/gating_used_bad.log \
	  || { cat $(CHANGE_CHECKS)/gating_used_bad.log; echo "missed: count_inverter"; exit 1; }
	@echo "the gating check counted the used spare flops behind their gate and refused the inverter of the logic"

# Passes only if the used cells of the spare case take the rows of their kind while the rest stay spares, and a used
# list that names a flop of the logic is refused
CELLS_USED_ROWS = 'logic in used spares +2 ' 'flops +3 ' 'clock gates, used spares +1 ' 'standard cells without fill +8 ' \
	'spare cells \(left out\) +11 ' 'Used spares: 4 cells, '

test-cell-breakdown-used:
	@mkdir -p $(CHANGE_CHECKS)
	@python3 scripts/cell_breakdown.py tests/cases/spare_breakdown.def --liberty $(KIT_TYP_LIBS) \
	  --used tests/cases/used_spares_breakdown.txt > $(CHANGE_CHECKS)/cell_breakdown_used.log \
	  || { cat $(CHANGE_CHECKS)/cell_breakdown_used.log; echo "the breakdown failed on the used spares"; exit 1; }
	@for row in $(CELLS_USED_ROWS); do \
	  grep -qE "^$$row" $(CHANGE_CHECKS)/cell_breakdown_used.log || { cat $(CHANGE_CHECKS)/cell_breakdown_used.log; echo "missed: $$row"; exit 1; }; \
	done
	@if python3 scripts/cell_breakdown.py tests/cases/spare_breakdown.def --liberty $(KIT_TYP_LIBS) \
	  --used tests/cases/used_spares_breakdown_bad.txt > $(CHANGE_CHECKS)/cell_breakdown_used_bad.log; then \
	  cat $(CHANGE_CHECKS)/cell_breakdown_used_bad.log; echo "the breakdown took a flop of the logic as a used spare"; exit 1; fi
	@grep -qxF 'ERROR f1 of the used list is not a spare cell' $(CHANGE_CHECKS)/cell_breakdown_used_bad.log \
	  || { cat $(CHANGE_CHECKS)/cell_breakdown_used_bad.log; echo "missed: f1"; exit 1; }
	@echo "the breakdown put the used spares in their rows and refused the flop of the logic"
