# Project checks around the netlist and the testbench
include tools/sim.mk

CHECKS_BUILD = build/checks
CHECK_THREADS ?= 4
CHECK_STAGE ?= placed
CHECK_LAYOUT = build/flow/results/$(CHECK_STAGE).def

.PHONY: enable-counts test-enable-counts scan-shift test-scan-shift xprop-reset test-xprop-reset power-ratio test-power-ratio

# SRAM enables in the idle, quarter-rate and full-load runs
enable-counts:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/enable_counts.py --threads $(CHECK_THREADS) | tee $(CHECKS_BUILD)/enable_counts.txt

# Passes only if the check fails on a fetch that reads a second bank with every read
test-enable-counts:
	@mkdir -p $(CHECKS_BUILD)
	@if python3 scripts/enable_counts.py --threads $(CHECK_THREADS) --runs full_load --patch tests/cases/fetch_double_read.patch \
	  --build $(CHECKS_BUILD)/enable_counts_fault > $(CHECKS_BUILD)/enable_counts_fault.log 2>&1; then \
	  cat $(CHECKS_BUILD)/enable_counts_fault.log; echo "the enable check passed a fetch that reads two banks at once"; exit 1; fi
	@grep -q '^FAIL full_load: 2 pattern banks read in one cycle' $(CHECKS_BUILD)/enable_counts_fault.log \
	  || { cat $(CHECKS_BUILD)/enable_counts_fault.log; echo "missed: two bank reads in one cycle"; exit 1; }
	@echo "the enable check found the second bank read"
	@if python3 scripts/enable_counts.py --threads $(CHECK_THREADS) --runs idle --patch tests/cases/sram_gate_open.patch \
	  --build $(CHECKS_BUILD)/enable_counts_gate > $(CHECKS_BUILD)/enable_counts_gate.log 2>&1; then \
	  cat $(CHECKS_BUILD)/enable_counts_gate.log; echo "the enable check passed a bank clock gate that stays open"; exit 1; fi
	@grep -q '^FAIL idle: the bench run ended with FAIL' $(CHECKS_BUILD)/enable_counts_gate.log \
	  && grep -q 'SRAM gate of ist_tb.dut.u_fetch.u_bank0.u_census: .*neither an access edge' $(CHECKS_BUILD)/enable_counts_gate/idle.log \
	  || { cat $(CHECKS_BUILD)/enable_counts_gate.log; echo "missed: a bank clock edge that is no access edge nor the edge after one"; exit 1; }
	@echo "the enable check found the bank clock edge outside an access"

# Every chain of the latest layout's netlist in shift mode
scan-shift: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST)' | tee $(CHECKS_BUILD)/scan_shift.txt

# Passes only if the check finds the reset synchronizer, the cut and the swapped description of the small case
test-scan-shift:
	@mkdir -p $(CHECKS_BUILD)
	@if python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST)' --netlist tests/cases/scan_faults.v \
	  --chains tests/cases/scan_faults_chains.txt --build $(CHECKS_BUILD)/scan_shift_faults > $(CHECKS_BUILD)/scan_shift_faults.log 2>&1; then \
	  cat $(CHECKS_BUILD)/scan_shift_faults.log; echo "the scan check passed chains with planted faults"; exit 1; fi
	@for fault in "2 flops cleared while shifting" "bits wrong at scan_out[1]" "position 1 (c2_2) holds the bit of position 2"; do \
	  grep -qF "$$fault" $(CHECKS_BUILD)/scan_shift_faults.log || { cat $(CHECKS_BUILD)/scan_shift_faults.log; echo "missed: $$fault"; exit 1; }; \
	done
	@echo "the scan check found every planted fault"

# Control outputs after reset from an unknown start, on the RTL and on the latest layout's netlist
xprop-reset: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/xprop_reset.py --rtl --simulator '$(SIM_FOUR_STATE)' --build $(CHECKS_BUILD)/xprop_reset_rtl \
	  | tee $(CHECKS_BUILD)/xprop_reset_rtl.txt
	set -o pipefail; python3 scripts/xprop_reset.py --simulator '$(SIM_NETLIST)' | tee $(CHECKS_BUILD)/xprop_reset.txt

# Passes only if the check fails on a design whose isolation flag has no reset
test-xprop-reset:
	@mkdir -p $(CHECKS_BUILD)
	@if python3 scripts/xprop_reset.py --simulator '$(SIM_FOUR_STATE)' --design tests/cases/xprop_no_reset.sv \
	  --build $(CHECKS_BUILD)/xprop_reset_fault > $(CHECKS_BUILD)/xprop_reset_fault.log 2>&1; then \
	  cat $(CHECKS_BUILD)/xprop_reset_fault.log; echo "the four-state check passed a register without reset"; exit 1; fi
	@grep -q '^FAIL core2_isolate unknown' $(CHECKS_BUILD)/xprop_reset_fault.log \
	  || { cat $(CHECKS_BUILD)/xprop_reset_fault.log; echo "missed: core2_isolate"; exit 1; }
	@echo "the four-state check found the register without reset"

# Idle and quarter-rate standard-cell power against full load, from gate-level runs of the testbench
power-ratio: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; GRADE=120 python3 scripts/power_ratio.py --simulator '$(SIM_NETLIST)' --threads $(CHECK_THREADS) \
	  | tee $(CHECKS_BUILD)/power_ratio.txt

# Passes only if the check fails when the idle window carries the activity of full load
test-power-ratio: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_BUILD)
	@if GRADE=120 python3 scripts/power_ratio.py --simulator '$(SIM_NETLIST)' --threads $(CHECK_THREADS) --reuse \
	  --vcd idle=$(CHECKS_BUILD)/power_ratio/full_load.vcd > $(CHECKS_BUILD)/power_ratio_fault.log 2>&1; then \
	  cat $(CHECKS_BUILD)/power_ratio_fault.log; echo "the power check passed a busy idle window"; exit 1; fi
	@grep -q '^FAIL idle: standard-cell power 100.0% of full load' $(CHECKS_BUILD)/power_ratio_fault.log \
	  || { cat $(CHECKS_BUILD)/power_ratio_fault.log; echo "missed: the busy idle window"; exit 1; }
	@echo "the power check found the busy idle window"

# The 133 MHz grade: SRAM enables and the power ratios with the bench at its clk_core period of 7.5 ns
.PHONY: enable-counts-133 power-ratio-133

enable-counts-133: $(GRADE_DESIGN)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; python3 scripts/enable_counts.py --threads $(CHECK_THREADS) --design $(GRADE_DESIGN) \
	  --build $(CHECKS_BUILD)/enable_counts_133 | tee $(CHECKS_BUILD)/enable_counts_133.txt

power-ratio-133: $(CHECK_LAYOUT) $(GRADE_DESIGN)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; GRADE=133 python3 scripts/power_ratio.py --simulator '$(SIM_NETLIST)' --threads $(CHECK_THREADS) \
	  --design $(GRADE_DESIGN) --build $(CHECKS_BUILD)/power_ratio_133 | tee $(CHECKS_BUILD)/power_ratio_133.txt
