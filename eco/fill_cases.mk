# Checks of the fill stage's scripts on a small generated layout, without the routed database

FILL_CASES ?= build/fill/cases
FILL_CASE_THREADS ?= 3
PYTHON_EXE ?= /opt/eda/bin/python
FILL_CASE_FILL ?= flow/fill.py
FILL_CASE_DENSITY ?= scripts/density.py
FILL_CASE_GROUND ?= scripts/fill_def.py
FILL_CASE_COMPARE ?= scripts/gds_layers.py
FILL_CASE_METALS = Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2

FILL_CASE_CHECK = $(PYTHON_EXE) scripts/fill_check.py $(FILL_CASES)
FILL_CASE_DENSITY_RUN = $(PYTHON_EXE) $(FILL_CASE_DENSITY) --threads $(FILL_CASE_THREADS) --layers $(FILL_CASE_METALS)
FILL_CASE_COMPARE_RUN = $(PYTHON_EXE) $(FILL_CASE_COMPARE) --threads 2 --fill
FILL_CASE_CORRIDORS = $(PYTHON_EXE) tests/cases/fill_l_check.py $(FILL_CASES)
FILL_CASE_KIT_DRC = $(PYTHON_EXE) tests/cases/fill_l_drc.py --threads 2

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

# The fill check itself on fill planted on the macro, beside the clock and a setup path, in the edge strip and off grid
	@if $(FILL_CASE_CHECK) $(FILL_CASES)/misplaced.gds --log $(FILL_CASES)/fill.log > $(FILL_CASES)/misplaced.log 2>&1; then \
	  cat $(FILL_CASES)/misplaced.log; echo "the fill check passed misplaced.gds"; exit 1; fi
	@for fault in 'FAIL 1 Metal2 fill shapes over the macro or within 1.5 um of it' \
	  'FAIL 1 Metal3 fill shapes within 1.5 um of clock, bank read or setup path wiring' \
	  'FAIL 1 Metal2 fill shapes within 1.5 um of clock, bank read or setup path wiring' \
	  'FAIL 1 Metal5 fill shapes in the 2 um edge strip' 'FAIL 1 Metal4 fill shapes off the 5 nm grid'; do \
	  grep -qxF "$$fault" $(FILL_CASES)/misplaced.log || { cat $(FILL_CASES)/misplaced.log; echo "missed: $$fault"; exit 1; }; \
	done

# The forced fill again on 2 and 4 workers, which must give the same bytes as on 3
	@for workers in 2 4; do \
	  $(PYTHON_EXE) $(FILL_CASE_FILL) $(FILL_CASES)/routed.gds $(FILL_CASES)/keepouts.tsv $(FILL_CASES)/filled_close_$$workers.gds \
	    --threads $$workers --target-margin 1 > $(FILL_CASES)/fill_close_$$workers.log 2>&1 \
	    || { cat $(FILL_CASES)/fill_close_$$workers.log; exit 1; }; \
	done
	cmp $(FILL_CASES)/filled_close_2.gds $(FILL_CASES)/filled_close_4.gds
	cmp $(FILL_CASES)/filled_close.gds $(FILL_CASES)/filled_close_2.gds

# L-shaped corridors on Metal2 and Metal3 and an island on Metal2: the closer pass draws an L piece in each corridor
# and a ring with its hole round the island, every fill shape as drawn keeps the gap, and the kit's filler decks
# find nothing on the forced fill
	$(FILL_CASE_CORRIDORS) $(FILL_CASES)/filled_close.gds > $(FILL_CASES)/corridors.log 2>&1 \
	  || { cat $(FILL_CASES)/corridors.log; exit 1; }
	@grep ' corridor at ' $(FILL_CASES)/corridors.log
	$(FILL_CASE_KIT_DRC) $(FILL_CASES)/filled_close.gds --run-dir $(FILL_CASES)/kit_drc > $(FILL_CASES)/kit_drc.log 2>&1 \
	  || { cat $(FILL_CASES)/kit_drc.log; exit 1; }
	@cat $(FILL_CASES)/kit_drc.log

# The same checks on the L pieces drawn as their boxes, on the ring drawn without its hole, on a narrowed and a grown
# piece, and on a truncated file.
# The kit's decks are not run on the boxes because MxFil.c is a separation check and passes fill that overlaps metal.
	@if $(FILL_CASE_CORRIDORS) $(FILL_CASES)/l_box.gds > $(FILL_CASES)/l_box.log 2>&1; then \
	  cat $(FILL_CASES)/l_box.log; echo "the corridor check passed l_box.gds"; exit 1; fi
	@for fault in 'FAIL no non-rectangular Metal2 fill in the corridor at (87.200 87.200) (92.200 92.200)' \
	  'FAIL no non-rectangular Metal3 fill in the corridor at (109.000 87.200) (114.000 92.200)' \
	  'FAIL 1 Metal2 fill shapes outside the free area at 0.45 um, the first at (87.655 87.655) (91.745 91.745)' \
	  'FAIL 1 Metal3 fill shapes outside the free area at 0.45 um, the first at (109.455 87.655) (113.545 91.745)'; do \
	  grep -qxF "$$fault" $(FILL_CASES)/l_box.log || { cat $(FILL_CASES)/l_box.log; echo "missed: $$fault"; exit 1; }; \
	done
	@if $(FILL_CASE_CORRIDORS) $(FILL_CASES)/l_rules.gds > $(FILL_CASES)/l_rules.log 2>&1; then \
	  cat $(FILL_CASES)/l_rules.log; echo "the corridor check passed l_rules.gds"; exit 1; fi
	@grep -qxF 'FAIL 1 Metal3 fill shapes outside the free area at 0.45 um, the first at (109.255 87.455) (113.745 91.945)' \
	  $(FILL_CASES)/l_rules.log && test "$$(grep -c '^FAIL' $(FILL_CASES)/l_rules.log)" = 1 \
	  || { cat $(FILL_CASES)/l_rules.log; echo "missed: the grown Metal3 piece alone"; exit 1; }
	@if $(FILL_CASE_CORRIDORS) $(FILL_CASES)/l_hole.gds > $(FILL_CASES)/l_hole.log 2>&1; then \
	  cat $(FILL_CASES)/l_hole.log; echo "the corridor check passed l_hole.gds"; exit 1; fi
	@for fault in 'FAIL 1 Metal2 fill shapes outside the free area at 0.45 um, the first at (87.655 163.955) (91.745 168.045)' \
	  'FAIL no Metal2 fill ring around the island in the cell at (87.200 163.500) (92.200 168.500)'; do \
	  grep -qxF "$$fault" $(FILL_CASES)/l_hole.log || { cat $(FILL_CASES)/l_hole.log; echo "missed: $$fault"; exit 1; }; \
	done
	@if $(FILL_CASE_CHECK) $(FILL_CASES)/l_hole.gds --log $(FILL_CASES)/fill_close.log > $(FILL_CASES)/l_hole_check.log 2>&1; then \
	  cat $(FILL_CASES)/l_hole_check.log; echo "the fill check passed l_hole.gds"; exit 1; fi
	@grep -qxF 'FAIL 1 Metal2 fill shapes within 0.45 um of drawn Metal2' $(FILL_CASES)/l_hole_check.log \
	  || { cat $(FILL_CASES)/l_hole_check.log; echo "missed: the ring without its hole"; exit 1; }
	@if $(FILL_CASE_KIT_DRC) $(FILL_CASES)/l_rules.gds --run-dir $(FILL_CASES)/kit_drc_l_rules > $(FILL_CASES)/kit_drc_l_rules.log 2>&1; then \
	  cat $(FILL_CASES)/kit_drc_l_rules.log; echo "the kit's filler decks passed l_rules.gds"; exit 1; fi
	@grep -qxF 'FAIL M2Fil.a1: 1 markers' $(FILL_CASES)/kit_drc_l_rules.log \
	  && grep -qE '^FAIL M3Fil\.c: [0-9]+ markers$$' $(FILL_CASES)/kit_drc_l_rules.log \
	  && test "$$(grep -c '^FAIL' $(FILL_CASES)/kit_drc_l_rules.log)" = 2 \
	  || { cat $(FILL_CASES)/kit_drc_l_rules.log; echo "missed: M2Fil.a1 and M3Fil.c alone"; exit 1; }
	@if $(FILL_CASE_KIT_DRC) $(FILL_CASES)/truncated.gds --run-dir $(FILL_CASES)/kit_drc_truncated > $(FILL_CASES)/kit_drc_truncated.log 2>&1; then \
	  cat $(FILL_CASES)/kit_drc_truncated.log; echo "the kit's filler decks passed a truncated file"; exit 1; fi
	@for deck in metalnfiller sg13g2_maximal; do grep -q "^FAIL deck $$deck: KLayout exited with " $(FILL_CASES)/kit_drc_truncated.log \
	  || { cat $(FILL_CASES)/kit_drc_truncated.log; echo "missed: deck $$deck on the truncated file"; exit 1; }; done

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

	@echo "test-fill-cases: fill on 9 layers clear of the macro, the edge strip, the clock wire and a setup path in both passes;" \
	  "density failed the sparse band, solid TopMetal2 and a truncated file;" \
	  "$$(sed -n 's/ fill boxes added to VSS .*//p' $(FILL_CASES)/grounded.log) fill boxes on VSS, and the unfilled and outside GDS refused;" \
	  "the layer comparison passed the fill and failed the Metal3 rectangle, the removed wire and the lost fill;" \
	  "L pieces in the Metal2 and Metal3 corridors, no marker of the kit's filler decks ($$(sed -n 's/^PASS .* in \([0-9.]*\) s$$/\1/p' $(FILL_CASES)/kit_drc.log) s)," \
	  "and the boxed, holeless, narrowed and grown pieces and the truncated file refused; the same bytes on 2, 3 and 4 workers;" \
	  "$$(( $$(date +%s) - $$(cat $(FILL_CASES)/started) )) s"
