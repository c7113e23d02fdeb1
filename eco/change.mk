# Release 2.1: version 3 as a metal-only change of release 2.0's routed database

CHANGE_BUILD = build/change
CHANGE_SRC = $(CHANGE_BUILD)/src
CHANGE_STAMPS = $(CHANGE_BUILD)/stamps
CHANGE_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch eco/cases.patch)
CHANGE_SOURCES = $(shell git ls-files rtl model tb tests/cases tests/model design.json 2>/dev/null || find rtl model tb tests/cases tests/model design.json -type f)
CHANGE_RTL_FILES = $(addprefix $(CHANGE_SRC)/,$(RTL_FILES))

# Patched sources
# The frozen sources are copied and patched, the case files are written again by the patched model, and the design
# description names the copies.
.PHONY: change-src
change-src: $(CHANGE_SRC)/design.json

$(CHANGE_STAMPS)/src.hash: FORCE
	$(call stamp,$(CHANGE_SOURCES) $(CHANGE_PATCHES) eco/design.py,)

$(CHANGE_SRC)/design.json: $(CHANGE_STAMPS)/src.hash
	rm -rf $(CHANGE_SRC)
	mkdir -p $(CHANGE_SRC)
	tar cf - $(CHANGE_SOURCES) | tar xf - -C $(CHANGE_SRC)
	for patch in $(CHANGE_PATCHES); do patch -s -p1 -d $(CHANGE_SRC) < $$patch || exit 1; done
	python3 $(CHANGE_SRC)/model/gen_cases.py > $(CHANGE_BUILD)/cases.log
	python3 eco/design.py design.json $(CHANGE_SRC) > $@

# The 133 MHz grade's description of the patched sources
$(CHANGE_BUILD)/grade133/design.json: $(CHANGE_SRC)/design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< $@

# Synthesis of the patched RTL, which the equivalence check of the change's sign-off compares against
.PHONY: change-synth
change-synth: $(CHANGE_BUILD)/synth/synth.v

$(CHANGE_STAMPS)/synth.hash: $(CHANGE_SRC)/design.json FORCE
	$(call stamp,$(CHANGE_RTL_FILES) tools/synth.tcl $(SDC_FILES),$(SYNTH_DONT_USE))

$(CHANGE_BUILD)/synth/synth.v: $(CHANGE_STAMPS)/synth.hash $(CHANGE_SRC)/design.json
	rm -rf $(CHANGE_BUILD)/synth
	mkdir -p $(CHANGE_BUILD)/synth
	$(call synthesize,$(CHANGE_BUILD)/synth,$(SYNTH_SDC),$(CHANGE_RTL_FILES))
