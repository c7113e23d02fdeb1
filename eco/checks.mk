# Project checks on the ECO database, with the patched sources

# ECO_DATABASE and ECO_CLOCK_REPORT can name release 1.1's results to try the checks before the ECO has run, and
# ECO_CHECK_SOURCES=. then gives them release 1.1's RTL and bench, since the patched bench expects version 2.
ECO_DATABASE ?= $(ECO_BUILD)/results
ECO_HANDOFF ?= $(ECO_BUILD)/handoff
ECO_CLOCK_REPORT ?= $(ECO_BUILD)/eco_clock.txt
ECO_CHECK_SOURCES ?= $(ECO_SRC)
ECO_CHECKS = $(ECO_BUILD)/checks

# The ECO leaves the floorplan as release 1.1 built it
ECO_FLOORPLAN ?= $(RESULTS)/2_floorplan.def

ECO_SIGNOFF_CHECKS += eco-scan-shift test-scan-shift eco-xprop-reset test-xprop-reset eco-enable-counts test-enable-counts \
	eco-power-ratio test-power-ratio eco-gating-share test-gating-share eco-check-floorplan test-check-floorplan \
	eco-clock-check test-clock-check eco-hold-report test-hold-report

.PHONY: eco-scan-shift eco-xprop-reset eco-enable-counts eco-power-ratio eco-gating-share eco-check-floorplan \
	eco-clock-check eco-hold-report

# Every chain of the ECO netlist, the grown one included
eco-scan-shift: $(ECO_DATABASE)/final.def $(ECO_CHECK_SOURCES)/design.json
	@mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST)' --netlist $(ECO_DATABASE)/final.v \
	  --chains $(ECO_DATABASE)/scan_chains.txt --sources $(ECO_CHECK_SOURCES) --build $(ECO_CHECKS)/scan_shift \
	  | tee $(ECO_CHECKS)/scan_shift.txt

# Control outputs after reset from an unknown start, on the patched RTL and on the ECO netlist
eco-xprop-reset: $(ECO_DATABASE)/final.def $(ECO_CHECK_SOURCES)/design.json
	@mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/xprop_reset.py --rtl --simulator '$(SIM_FOUR_STATE)' --sources $(ECO_CHECK_SOURCES) \
	  --build $(ECO_CHECKS)/xprop_reset_rtl | tee $(ECO_CHECKS)/xprop_reset_rtl.txt
	set -o pipefail; python3 scripts/xprop_reset.py --simulator '$(SIM_NETLIST)' --netlist $(ECO_DATABASE)/final.v \
	  --sources $(ECO_CHECK_SOURCES) --build $(ECO_CHECKS)/xprop_reset | tee $(ECO_CHECKS)/xprop_reset.txt

# SRAM enables in the patched bench's idle, quarter-rate and full-load runs on the patched RTL
eco-enable-counts: $(ECO_CHECK_SOURCES)/design.json
	@mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/enable_counts.py --threads $(CHECK_THREADS) --sources $(ECO_CHECK_SOURCES) \
	  --build $(ECO_CHECKS)/enable_counts | tee $(ECO_CHECKS)/enable_counts.txt

# Idle and quarter-rate power against full load, from gate-level runs on the ECO netlist with the ECO's parasitics.
# The SPEF is named, because the check would otherwise take release 1.1's hand-off SPEF for any final.def.
eco-power-ratio: $(ECO_DATABASE)/final.def $(ECO_HANDOFF)/ist_top_typ.spef $(ECO_CHECK_SOURCES)/design.json
	@mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/power_ratio.py --simulator '$(SIM_NETLIST)' --threads $(CHECK_THREADS) \
	  --def $(ECO_DATABASE)/final.def --spef $(ECO_HANDOFF)/ist_top_typ.spef --sources $(ECO_CHECK_SOURCES) \
	  --build $(ECO_CHECKS)/power_ratio | tee $(ECO_CHECKS)/power_ratio.txt

# Flops behind clock gates in the ECO netlist
eco-gating-share: $(ECO_DATABASE)/final.def
	@mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/gating_share.py $(ECO_DATABASE)/final.v | tee $(ECO_CHECKS)/gating_share.txt

# Floorplan and scan targets on the ECO layout, with the scan-inserted area of release 1.1's floorplan
eco-check-floorplan: $(ECO_DATABASE)/final.def $(ECO_FLOORPLAN)
	@mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/check_floorplan.py --placed $(ECO_DATABASE)/final.def --floorplan $(ECO_FLOORPLAN) \
	  --limits signoff/ist_top_eco.limits.toml --lef $(KIT_CELL_LEFS) --summary $(ECO_CHECKS)/floorplan_summary.json \
	  | tee $(ECO_CHECKS)/floorplan.txt

# Latency, skew and fanout of each clock, from the ECO database's clock report
eco-clock-check: $(ECO_DATABASE)/final.def
	@mkdir -p $(ECO_CHECKS)
	set -o pipefail; python3 scripts/clock_check.py $(ECO_CLOCK_REPORT) | tee $(ECO_CHECKS)/clock_check.txt

# Hold buffers of the ECO layout. Release 1.1's final layout counts as a stage, so that the buffers of its own ECO
# stand apart from those that this ECO adds, which the report lists as added after routing.
ECO_HOLD_STAGES = placement_repair=$(RESULTS)/placed.def clock_tree=$(RESULTS)/4_cts.def \
	global_route=$(RESULTS)/5_1_grt.def route=$(RESULTS)/routed.def release_1.1_eco=$(RESULTS)/final.def

eco-hold-report: $(ECO_DATABASE)/final.def $(ECO_HANDOFF)/ist_top_fast.spef
	$(MAKE) --no-print-directory hold-report HOLD_DEF=$(ECO_DATABASE)/final.def HOLD_ODB=$(ECO_DATABASE)/final.odb \
	  HOLD_SPEF=$(ECO_HANDOFF)/ist_top_fast.spef HOLD_STAGES='$(ECO_HOLD_STAGES)' HOLD_WORK=$(ECO_CHECKS)/hold
