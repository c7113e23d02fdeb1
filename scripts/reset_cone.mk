# Registers in the fan-in of the SRAM macros' write pins against resets that act between clk_core edges
RESET_CONE_BUILD ?= build/checks/reset_cone
RESET_CONE_NETLIST ?= $(RESULTS)/synth.v
# The RTL of release 3.0, whose core-domain registers cleared asynchronously from the synchronized reset
RESET_CONE_FAULT = tests/cases/reset_cone_release_3_0.patch
RESET_CONE_LIBS = $(KIT_TYP_LIBS)
RESET_CONE_ARGS = --macro 'RM_IHPSG13_.*' --macros 12 --async-port rst_core_n --async-port rst_fabric_n \
	--case test_mode=0 --case scan_enable=0 --copy u_core_reset.held
# Release 3.0 had no copy of the isolation reset, nor isolation registers that hold at the synchronized reset
RESET_CONE_COPIES = --copy u_isolation_reset.held
RESET_CONE_SAMPLERS = $(foreach channel,0 1 2 3,--sampler u_channel$(channel).u_wrapper.isolation_state)
# The isolation registers' hold made by closing the wrapper's clock gate at the synchronized reset
RESET_CONE_GATE_FAULT = tests/cases/reset_cone_gate_enable.patch

.PHONY: reset-cone test-reset-cone
SIGNOFF_CHECKS += reset-cone test-reset-cone

# Every register from which a write to one of the twelve macros can be reached changes only just after clk_core edges
reset-cone: $(RESET_CONE_NETLIST)
	@mkdir -p $(RESET_CONE_BUILD)
	set -o pipefail; python3 scripts/reset_cone.py --netlist $(RESET_CONE_NETLIST) --liberty $(RESET_CONE_LIBS) \
	  $(RESET_CONE_ARGS) $(RESET_CONE_COPIES) $(RESET_CONE_SAMPLERS) | tee $(RESET_CONE_BUILD)/reset_cone.txt

# Passes only if the check fails on the RTL of release 3.0, synthesized from a patched copy, and names the registers
# through which a core-domain reset reached the bank, header and signature writes there, and if it fails on the
# current RTL with the wrapper's clock gate closed at the synchronized reset, naming that reset's register
test-reset-cone:
	@rm -rf $(RESET_CONE_BUILD)/fault
	@mkdir -p $(RESET_CONE_BUILD)/fault/synth
	cp -r rtl $(RESET_CONE_BUILD)/fault/rtl
	patch --quiet --no-backup-if-mismatch -p1 -d $(RESET_CONE_BUILD)/fault < $(RESET_CONE_FAULT)
	$(call synthesize,$(RESET_CONE_BUILD)/fault/synth,$(SYNTH_SDC),$(addprefix $(RESET_CONE_BUILD)/fault/,$(RTL_FILES)))
	@if python3 scripts/reset_cone.py --netlist $(RESET_CONE_BUILD)/fault/synth/synth.v --liberty $(RESET_CONE_LIBS) \
	  $(RESET_CONE_ARGS) --list 1000 > $(RESET_CONE_BUILD)/fault.log 2>&1; then \
	  cat $(RESET_CONE_BUILD)/fault.log; echo "the reset-cone check passed the core-domain registers of release 3.0"; exit 1; fi
	@for register in u_command.load_valid u_fetch.next_word u_fetch.reserved u_command.state; do \
	  grep -q "^  $$register: RESET_B from u_core_reset.released, RESET_B from the port rst_core_n" $(RESET_CONE_BUILD)/fault.log \
	    || { cat $(RESET_CONE_BUILD)/fault.log; echo "missed: $$register cleared between clk_core edges"; exit 1; }; \
	done
	@head -n 4 $(RESET_CONE_BUILD)/fault.log
	@echo "the reset-cone check found the registers of release 3.0 that the core reset clears between clk_core edges"
	@rm -rf $(RESET_CONE_BUILD)/gate
	@mkdir -p $(RESET_CONE_BUILD)/gate/synth
	cp -r rtl $(RESET_CONE_BUILD)/gate/rtl
	patch --quiet --no-backup-if-mismatch -p1 -d $(RESET_CONE_BUILD)/gate < $(RESET_CONE_GATE_FAULT)
	$(call synthesize,$(RESET_CONE_BUILD)/gate/synth,$(SYNTH_SDC),$(addprefix $(RESET_CONE_BUILD)/gate/,$(RTL_FILES)))
	@if python3 scripts/reset_cone.py --netlist $(RESET_CONE_BUILD)/gate/synth/synth.v --liberty $(RESET_CONE_LIBS) \
	  $(RESET_CONE_ARGS) $(RESET_CONE_COPIES) $(RESET_CONE_SAMPLERS) --list 1000 > $(RESET_CONE_BUILD)/gate.log 2>&1; then \
	  cat $(RESET_CONE_BUILD)/gate.log; echo "the reset-cone check passed a clock gate closed by the synchronized reset"; exit 1; fi
	@grep -q "^  u_core_reset.released: RESET_B from the port rst_core_n" $(RESET_CONE_BUILD)/gate.log \
	  || { cat $(RESET_CONE_BUILD)/gate.log; echo "missed: u_core_reset.released on the wrapper's clock gate enable"; exit 1; }
	@head -n 5 $(RESET_CONE_BUILD)/gate.log
	@echo "the reset-cone check found the synchronized reset on the wrapper's clock gate enable"
