# SRAM macro pins under core-domain resets
MACRO_PINS_BUILD ?= build/checks/macro_pins
MACRO_PINS_RUNS ?= core_reset_load core_reset fail_log
MACRO_PINS_FAULT = tests/cases/macro_enable_async_reset.patch

.PHONY: macro-pins test-macro-pins
SIGNOFF_CHECKS += macro-pins test-macro-pins

# Every pin of the twelve macros and every gate enable changes only at clk_core edges, in each run with a core reset
macro-pins:
	@mkdir -p $(MACRO_PINS_BUILD)
	set -o pipefail; python3 scripts/macro_pins.py --simulator '$(SIM_FOUR_STATE)' --runs $(MACRO_PINS_RUNS) \
	  --build $(MACRO_PINS_BUILD)/runs | tee $(MACRO_PINS_BUILD)/macro_pins.txt

# Passes only if the check fails on a bank write request that the asynchronous core reset clears
test-macro-pins:
	@mkdir -p $(MACRO_PINS_BUILD)
	@if python3 scripts/macro_pins.py --simulator '$(SIM_FOUR_STATE)' --runs core_reset_load --patch $(MACRO_PINS_FAULT) \
	  --build $(MACRO_PINS_BUILD)/fault > $(MACRO_PINS_BUILD)/fault.log 2>&1; then \
	  cat $(MACRO_PINS_BUILD)/fault.log; echo "the pin check passed a bank enable cleared off a clk_core edge"; exit 1; fi
	@grep -q '^FAIL core_reset_load: u_fetch.u_bank0: [0-9]* changes\? off a clk_core edge (.*A_MEN.*), the last: .* after the clk_core edge' $(MACRO_PINS_BUILD)/fault.log \
	  || { cat $(MACRO_PINS_BUILD)/fault.log; echo "missed: A_MEN of bank 0 cleared by the core reset between edges"; exit 1; }
	@echo "the pin check found A_MEN of bank 0 changing between clk_core edges"
