# Checks of the fill stage's scripts on a small generated layout, without the routed database

FILL_CASES ?= build/fill/cases
FILL_CASE_THREADS ?= 3
PYTHON_EXE ?= /opt/eda/bin/python
FILL_CASE_FILL ?= flow/fill.py
FILL_CASE_DENSITY ?= scripts/density.py
FILL_CASE_GROUND ?= scripts/fill_def.py
FILL_CASE_COMPARE ?= scripts/gds_layers.py
FILL_CASE_METALS = Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2

FILL_CASE_CHECK = $(PYTHON_EXE) tests/cases/fill_small_check.py $(FILL_CASES)
FILL_CASE_DENSITY_RUN = $(PYTHON_EXE) $(FILL_CASE_DENSITY) --threads $(FILL_CASE_THREADS) --layers $(FILL_CASE_METALS)
FILL_CASE_COMPARE_RUN = $(PYTHON_EXE) $(FILL_CASE_COMPARE) --threads 2 --fill

.PHONY: test-fill-cases
test-fill-cases:
	@rm -rf $(FILL_CASES)
	@mkdir -p $(FILL_CASES)
	@date +%s > $(FILL_CASES)/started
	$(PYTHON_EXE) tests/cases/fill_small.py $(FILL_CASES)

# Fill at the default margin, and with the closer pass forced on every metal
	$(PYTHON_EXE) $(FILL_CASE_FILL) $(FILL_CASES)/routed.gds $(FILL_CASES)/keepouts.tsv $(FILL_CASES)/filled.gds \
	  --threads $(FILL_CASE_THREADS) > $(FILL_CASES)/fill.log 2>&1 || { cat $(FILL_CASES)/fill.log; exit 1; }
	$(PYTHON_EXE) $(FILL_CASE_FILL) $(FILL_CASES)/routed.gds $(FILL_CASES)/keepouts.tsv $(FILL_CASES)/filled_close.gds \
	  --threads $(FILL_CASE_THREADS) --target-margin 1 > $(FILL_CASES)/fill_close.log 2>&1 \
	  || { cat $(FILL_CASES)/fill_close.log; exit 1; }
	@for layer in Metal2 Metal3 Metal4; do grep -qE "^$$layer +[0-9]+ shapes .* passes 2 " $(FILL_CASES)/fill_close.log \
	  || { cat $(FILL_CASES)/fill_close.log; echo "the forced closer pass did not run on $$layer"; exit 1; }; done
	$(FILL_CASE_CHECK) $(FILL_CASES)/filled.gds --log $(FILL_CASES)/fill.log
	$(FILL_CASE_CHECK) $(FILL_CASES)/filled_close.gds --log $(FILL_CASES)/fill_close.log
	$(PYTHON_EXE) tests/cases/fill_small.py $(FILL_CASES) --faults > $(FILL_CASES)/faults.log

# The fill check itself on fill planted on the macro, beside the clock and in the edge strip
	@if $(FILL_CASE_CHECK) $(FILL_CASES)/misplaced.gds --log $(FILL_CASES)/fill.log > $(FILL_CASES)/misplaced.log 2>&1; then \
	  cat $(FILL_CASES)/misplaced.log; echo "the fill check passed misplaced.gds"; exit 1; fi
	@for fault in 'FAIL 1 Metal2 fill shapes over the macro or within 1.5 um of it' \
	  'FAIL 1 Metal3 fill shapes within 1.5 um of clock or bank read wiring' 'FAIL 1 Metal5 fill shapes in the 2 um edge strip'; do \
	  grep -qxF "$$fault" $(FILL_CASES)/misplaced.log || { cat $(FILL_CASES)/misplaced.log; echo "missed: $$fault"; exit 1; }; \
	done

# Density
	$(FILL_CASE_DENSITY_RUN) $(FILL_CASES)/filled.gds > $(FILL_CASES)/density.log 2>&1 || { cat $(FILL_CASES)/density.log; exit 1; }
	@grep -q '^layer  *area_mm2  *global_%' $(FILL_CASES)/density.log || { cat $(FILL_CASES)/density.log; echo "no density table"; exit 1; }
	@grep -v ': lowest' $(FILL_CASES)/density.log
	@if $(FILL_CASE_DENSITY_RUN) $(FILL_CASES)/sparse.gds > $(FILL_CASES)/sparse.log 2>&1; then \
	  cat $(FILL_CASES)/sparse.log; echo "the density check passed a sparse band"; exit 1; fi
	@grep -qE '^FAIL Metal2 global density [0-9.]+% outside 35\.\.60%$$' $(FILL_CASES)/sparse.log \
	  || { cat $(FILL_CASES)/sparse.log; echo "missed: the sparse Metal2 band"; exit 1; }
	@if $(FILL_CASE_DENSITY_RUN) $(FILL_CASES)/dense.gds > $(FILL_CASES)/dense.log 2>&1; then \
	  cat $(FILL_CASES)/dense.log; echo "the density check passed solid TopMetal2"; exit 1; fi
	@grep -qE '^FAIL TopMetal2 global density [0-9.]+% outside 25\.\.70%$$' $(FILL_CASES)/dense.log \
	  || { cat $(FILL_CASES)/dense.log; echo "missed: the solid TopMetal2"; exit 1; }
	@if $(FILL_CASE_DENSITY_RUN) $(FILL_CASES)/truncated.gds > $(FILL_CASES)/truncated.log 2>&1; then \
	  cat $(FILL_CASES)/truncated.log; echo "the density check passed a truncated file"; exit 1; fi
	@grep -q '^FAIL $(FILL_CASES)/truncated.gds: ' $(FILL_CASES)/truncated.log \
	  || { cat $(FILL_CASES)/truncated.log; echo "missed: the truncated file"; exit 1; }

# Fill on the ground net of the DEF
	$(PYTHON_EXE) $(FILL_CASE_GROUND) --gds $(FILL_CASES)/filled.gds --def $(FILL_CASES)/routed.def \
	  --output $(FILL_CASES)/grounded.def > $(FILL_CASES)/grounded.log 2>&1 || { cat $(FILL_CASES)/grounded.log; exit 1; }
	$(FILL_CASE_CHECK) $(FILL_CASES)/filled.gds --log $(FILL_CASES)/fill.log --def $(FILL_CASES)/grounded.def \
	  > $(FILL_CASES)/grounded_check.log 2>&1 || { cat $(FILL_CASES)/grounded_check.log; exit 1; }
	@grep ' on VSS of ' $(FILL_CASES)/grounded_check.log
	@test "$$(grep -c '^ *+ RECT ' $(FILL_CASES)/grounded.def)" = "$$(sed -n 's/ fill boxes added to VSS .*//p' $(FILL_CASES)/grounded.log)" \
	  || { cat $(FILL_CASES)/grounded.log; echo "the DEF holds another number of fill boxes than reported"; exit 1; }
	@if $(PYTHON_EXE) $(FILL_CASE_GROUND) --gds $(FILL_CASES)/routed.gds --def $(FILL_CASES)/routed.def \
	  --output $(FILL_CASES)/unfilled.def > $(FILL_CASES)/unfilled.log 2>&1; then \
	  cat $(FILL_CASES)/unfilled.log; echo "the DEF was written from a GDS without fill"; exit 1; fi
	@grep -qxF 'FAIL $(FILL_CASES)/routed.gds holds no metal fill (datatype 22 of Metal1 to TopMetal2)' $(FILL_CASES)/unfilled.log \
	  || { cat $(FILL_CASES)/unfilled.log; echo "missed: the GDS without fill"; exit 1; }
	@if $(PYTHON_EXE) $(FILL_CASE_GROUND) --gds $(FILL_CASES)/outside.gds --def $(FILL_CASES)/routed.def \
	  --output $(FILL_CASES)/outside.def > $(FILL_CASES)/outside.log 2>&1; then \
	  cat $(FILL_CASES)/outside.log; echo "the DEF was written with fill outside the die"; exit 1; fi
	@grep -qxF 'FAIL 1 Metal3 fill boxes outside the die, the first at (-10.000 50.000) (-5.000 55.000)' $(FILL_CASES)/outside.log \
	  || { cat $(FILL_CASES)/outside.log; echo "missed: the fill box outside the die"; exit 1; }

# Layer comparison against the unfilled layout, and a lost fill shape against the filled one
	$(FILL_CASE_COMPARE_RUN) $(FILL_CASES)/routed.gds $(FILL_CASES)/filled.gds --report $(FILL_CASES)/layers.txt \
	  > $(FILL_CASES)/layers.log 2>&1 || { cat $(FILL_CASES)/layers.log; exit 1; }
	@tail -n 1 $(FILL_CASES)/layers.log
	@for case in metal3 removed; do \
	  if $(FILL_CASE_COMPARE_RUN) $(FILL_CASES)/routed.gds $(FILL_CASES)/$$case.gds --report $(FILL_CASES)/layers_$$case.txt \
	    > $(FILL_CASES)/layers_$$case.log 2>&1; then \
	    cat $(FILL_CASES)/layers_$$case.log; echo "the layer comparison passed $$case.gds"; exit 1; fi; \
	done
	@if $(FILL_CASE_COMPARE_RUN) $(FILL_CASES)/filled.gds $(FILL_CASES)/lost_fill.gds --report $(FILL_CASES)/layers_lost_fill.txt \
	  > $(FILL_CASES)/layers_lost_fill.log 2>&1; then \
	  cat $(FILL_CASES)/layers_lost_fill.log; echo "the layer comparison passed lost_fill.gds"; exit 1; fi
	@grep -qxF 'FAIL Metal3.drawing 30/0 differs: 0 polygons (0.000 um2) only in the base, 1 (1.000 um2) only in the change, 0 labels' \
	  $(FILL_CASES)/layers_metal3.log || { cat $(FILL_CASES)/layers_metal3.log; echo "missed: the Metal3 rectangle"; exit 1; }
	@grep -qxF 'FAIL Metal2.drawing 10/0 differs: 1 polygons (46.000 um2) only in the base, 0 (0.000 um2) only in the change, 0 labels' \
	  $(FILL_CASES)/layers_removed.log || { cat $(FILL_CASES)/layers_removed.log; echo "missed: the removed Metal2 wire"; exit 1; }
	@grep -qE '^FAIL Metal4\.filler 50/22 lost 1 polygons \([0-9.]+ um2\) and 0 labels of the base$$' \
	  $(FILL_CASES)/layers_lost_fill.log || { cat $(FILL_CASES)/layers_lost_fill.log; echo "missed: the lost fill shape"; exit 1; }

	@echo "test-fill-cases: fill on 9 layers clear of the macro, the edge strip and the clock wire in both passes;" \
	  "density failed the sparse band, solid TopMetal2 and a truncated file;" \
	  "$$(sed -n 's/ fill boxes added to VSS .*//p' $(FILL_CASES)/grounded.log) fill boxes on VSS, and the unfilled and outside GDS refused;" \
	  "the layer comparison passed the fill and failed the Metal3 rectangle, the removed wire and the lost fill;" \
	  "$$(( $$(date +%s) - $$(cat $(FILL_CASES)/started) )) s"
