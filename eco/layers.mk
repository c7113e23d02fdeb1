# Layer-by-layer comparison of the change's GDS with release 2.0's
# Release 2.1 only: it builds and signs off from commit 344926a, whose sources are version 2 with the patches of eco/,
# and is no part of this tree's build or CI.

PYTHON_EXE ?= /opt/eda/bin/python
BASE_GDS ?= build/flow/results/final.gds
CHANGE_GDS ?= build/change/results/final.gds
LAYER_CHECKS ?= build/change/checks
LAYER_TEST = $(LAYER_CHECKS)/layers_test
LAYER_THREADS ?= 2
LAYER_COMPARE = $(PYTHON_EXE) scripts/gds_layers.py --threads $(LAYER_THREADS)

.PHONY: layer-compare test-layer-compare

# Only Metal1 to Metal5 and Via1 to Via4 may differ from the release
layer-compare:
	@mkdir -p $(LAYER_CHECKS)
	$(LAYER_COMPARE) $(BASE_GDS) $(CHANGE_GDS) --report $(LAYER_CHECKS)/layers.txt

# Passes only if the comparison fails on a moved cell and on a TopMetal1 rectangle, and passes a Metal3 rectangle and the release itself
test-layer-compare:
	@mkdir -p $(LAYER_TEST)
	$(PYTHON_EXE) tests/cases/gds_plant.py $(BASE_GDS) $(LAYER_TEST)
	@for case in moved topmetal1; do \
	  if $(LAYER_COMPARE) $(BASE_GDS) $(LAYER_TEST)/$$case.gds --report $(LAYER_TEST)/$$case.txt > $(LAYER_TEST)/$$case.log 2>&1; then \
	    cat $(LAYER_TEST)/$$case.log; echo "the layer comparison passed $$case.gds"; exit 1; fi; \
	done
	@grep -q "^FAIL instance $$(cat $(LAYER_TEST)/moved_instance.txt) (.*) moved from " $(LAYER_TEST)/moved.log \
	  || { cat $(LAYER_TEST)/moved.log; echo "missed: the moved instance $$(cat $(LAYER_TEST)/moved_instance.txt)"; exit 1; }
	@grep -q '^FAIL TopMetal1\.drawing 126/0 differs' $(LAYER_TEST)/topmetal1.log \
	  || { cat $(LAYER_TEST)/topmetal1.log; echo "missed: the TopMetal1 rectangle"; exit 1; }
	@$(LAYER_COMPARE) $(BASE_GDS) $(LAYER_TEST)/metal3.gds --report $(LAYER_TEST)/metal3.txt > $(LAYER_TEST)/metal3.log 2>&1 \
	  || { cat $(LAYER_TEST)/metal3.log; echo "the layer comparison failed a Metal3 rectangle"; exit 1; }
	@grep -qx 'layers that differ: Metal3\.drawing 30/0' $(LAYER_TEST)/metal3.log \
	  || { cat $(LAYER_TEST)/metal3.log; echo "the Metal3 rectangle was not listed as the only difference"; exit 1; }
	@$(LAYER_COMPARE) $(BASE_GDS) $(BASE_GDS) --report $(LAYER_TEST)/release.txt > $(LAYER_TEST)/release.log 2>&1 \
	  && grep -qx 'no layer differs' $(LAYER_TEST)/release.log \
	  || { cat $(LAYER_TEST)/release.log; echo "the release differs from itself"; exit 1; }
	@echo "the layer comparison failed the moved cell and the TopMetal1 rectangle, and passed the Metal3 rectangle and the release"
