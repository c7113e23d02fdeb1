# Release 1.2: the test outcome flags, made as a functional ECO on release 1.1's routed database

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_SOURCES = $(shell git ls-files rtl model tb tests/cases design.json 2>/dev/null || find rtl model tb tests/cases design.json -type f)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Patched sources
# The frozen sources are copied and patched, the case files are written again by the patched model, and the design
# description names the copies, with the bench's new run added.
.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO_STAMPS)/src.hash: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/design.py,)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/cases.log
	python3 eco/design.py design.json $(ECO_SRC) > $@

# Synthesis of the patched RTL, which the equivalence check of the ECO's sign-off compares against
.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/synth.v

$(ECO_STAMPS)/synth.hash: $(ECO_STAMPS)/src.hash FORCE
	$(call stamp,$< tools/synth.tcl $(SDC_FILES),$(SYNTH_DONT_USE))

$(ECO_BUILD)/synth/synth.v: $(ECO_STAMPS)/synth.hash $(ECO_SRC)/design.json
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,$(ECO_BUILD)/synth,$(SYNTH_SDC),$(ECO_RTL_FILES))

# Project checks and hand-off views of the ECO database
-include eco/checks.mk eco/handoff.mk
