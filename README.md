# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 and sold at two speed grades, 120 MHz and 133 MHz, from one layout, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout of release 2.0: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

The picture above is `build/flow/routed.png` of release 2.0's release run, drawn without wires by `flow/image.tcl`. Releases 2.1 and 2.2 have the same cells in the same places.

**Release 2.2** is the tapeout view of version 3 at both grades: release 2.1's routed database with the block's own fill in its GDS (`flow/fill_query.tcl`, `flow/fill.py`). Floating fill lies on the kit's filler datatypes of every layer from Activ to TopMetal2, Activ and GatPoly only in the macro halos and outside the rows, Metal1 to Metal4 never over the SRAMs, and the kit's keep-out markers cover the block so that the SoC's fill leaves it as it is. Sign-off's extraction ignores fill held by a database (runs/022), so the fill is in the GDS alone, the database, netlist, cells, wiring, pins and grid are release 2.1's, and the project times the fill itself with every fill shape as grounded metal. The filled view has a sign-off configuration at each grade (`signoff/ist_top_fill.toml`, `signoff/ist_top_fill_133.toml`) with the kit's density rules on, beside the four of releases 2.0 and 2.1, which `make signoff` rebuilds and runs as before.

**Release 2.2 is not signed off.** The kit's density deck finds the global Metal2 and Metal3 densities at 29.75% and 32.51% against 35%. The SRAMs cover 42.3% of the die, and between them release 2.1's frozen routing leaves room only for slivers of fill, so release 2.2's fill, one method of fixed tiles on a lattice whose trials changed only the gap, stopped short by 0.185 mm2 of Metal2 and 0.088 mm2 of Metal3 (runs/023). A second fill method, with pieces cut from the free area, is in the fill stage since commit 9ab55eb and gives 35.66% (Metal2) and 36.67% (Metal3) by the stage's own count (runs/025), and the kit's density deck run alone passes it; the project's timing with fill, the filler rules and the filled sign-offs have not yet run on it, so the rules stay pending. Every 800 um window of every layer meets the kit's bounds, and the SoC can make up the global figure elsewhere on its die. The two rules and the project's density check stand in `signoff/pending`. Everything else of both filled configurations passes. `doc/fill_window.png` shows one 800 x 800 um window of the filled layout (x 666 to 1466 um, y 0 to 800 um, `make fill-picture`): Metal3 drawn in grey, its fill in blue, the Metal5 fill in orange and the Activ fill of the halos in green.

**Release 2.1** is version 3, which adds the abandoned-test flags in STATUS[59:56] and reads 3 in ID[15:8], made as a metal-only change of release 2.0's routed database (`eco/abandoned.tcl`) in 38 of its spare cells. **Release 2.0** is version 2, built from its RTL as one layout at the 133 MHz grade's 7.5 ns and signed off as the 120 MHz and the 133 MHz part, with release 1.1's outline, pins and macro placement and 42 groups of spare cells.

Closed in release 2.2:

- fill on every layer that the deck measures: Activ 32.89% to 37.15% with two columns of squares in the halos, Metal1, Metal4 and Metal5 above 35%, TopMetal1 and TopMetal2 above 25%, every 800 um window within the kit's bounds, and at a 100 um step every window at least 27% (GatPoly, which has no window rule, held to its global 15%)
- setup and hold at both grades in every mode with the fill's capacitance, setup with grounded fill and hold on a bound that the fill cannot make worse
- DRC with the main and density decks clean but for the two global rules, LVS with the fill, routing, antennas, and the database frozen against release 2.1's in netlist, placement, base layers, pins, outline, ports and every routing layer
- only fill and the keep-out markers added to release 2.1's GDS, by the layer comparison
- the power ratios and the IR drop with the fill

Still open (runs/023 and runs/021):

- Global Metal2 and Metal3 density, above, so release 2.2 is not signed off.
- The hold bound with fill is +0.010 ns at the fast corner, against +0.052 ns without fill.
- clk_core skew exceeds the aim of 0.35 ns in three root branches at the slow corner (0.499 ns overall), as in release 2.0.
- Full-load standard-cell power is 32.84 mW with fill against the aim of 30.5 mW (35.30 mW at 133 MHz).
- Global routing of release 2.0 ended 410 tracks over its adjusted capacity; detailed routing leaves no marker.
- Four mutants survive in sign-off's mutant check, none of which can change a port (*Pitlochry-IST Top-Level Bench*).

## Targets and results

Figures are release 2.2's. Sign-off's figures come from the release run of commit b2ef00d (runs/024), which ran all six sign-offs with the release bars (SIGNOFF PASS for releases 2.0 and 2.1 at both grades, and SIGNOFF FAIL for both filled configurations on the two global density rules alone, 31 checks passed in each) and every check of the project, and the figures with fill come from the project's checks in the same run, unless the last column names another run. Sign-off times the database, which has no fill, so its timing and power figures are release 2.1's, and the project's checks give them with the fill.

| Target | Limit or aim | 120 MHz part | 133 MHz part | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV, with fill as grounded metal | >= 0 (aim +0.10 ns) | +0.934 ns (sign-off without fill +1.079) | +0.101 ns (sign-off +0.246) | fill-timing; sign-off |
| Hold, every mode, fast corner: bound with fill, grounded fill, no fill | >= 0 (aim +0.05 ns) | +0.010, +0.043, +0.052 ns | +0.010, +0.043, +0.052 ns | fill-timing; sign-off |
| Clock slew at typical, registers and macros, with fill | 150 ps | 107.6 ps, 147.5 ps | same | fill-timing |
| Slew, capacitance, fanout | Liberty and SDC | met | met | sign-off |
| Global density, Activ, GatPoly, Metal1 to Metal5 | 35 to 55%, >= 15%, 35 to 60% | 37.15%, 19.78%, 39.18%, **29.75%**, **32.51%**, 38.95%, 37.47% | same GDS | sign-off density deck, fill-density |
| Global density, TopMetal1 and TopMetal2 | 25 to 70% | 36.51%, 33.13% | same GDS | sign-off density deck, fill-density |
| Lowest 800 um window at a 100 um step (GatPoly: no rule) | >= 27% | Metal2 27.84%, all others higher | same GDS | fill-density |
| DRC (main and density rules), LVS with fill, routing, antennas | 0 | M2.j and M3.j only (pending), pass, 0, 0 | same | sign-off |
| Database against release 2.1's; cells added, removed, moved, resized; nets routed again | frozen; 0 | unchanged; 0, 0, 0, 0; 0 | same | sign-off frozen and goals |
| Layers that differ from release 2.1's GDS | fill and keep-out markers only | the nine filler datatypes, Activ and GatPoly no-fill, NoMetFiller | same GDS | fill-layer-compare |
| Static IR drop at full-load power with fill | 1.6% (2% at 1.25 times) | 0.563% (estimate, scaled) | 0.601% (estimate, scaled) | sign-off, scaled by the power ratio |
| Idle standard-cell power with fill | <= 15% of full load | 11.6% | 11.7% | fill-power-ratio, -133 |
| Quarter-rate standard-cell power with fill | <= 40% of full load | 36.7% | 37.6% | fill-power-ratio, -133 |
| Full-load standard-cell power with fill | aim <= 30.5 mW | 32.84 mW (open) | 35.30 mW | fill-power-ratio, -133 |
| Equivalence, RTL check, bench, coverage, mutants, gate simulation, faults | pass, 90%, 85% and 70% | as release 2.1 | same | sign-off |
| SRAM enables in idle; bank reads per cycle | 0; <= 1 | 0; 1 | 0; 1 | change-enable-counts, -133 |
| Flops behind clock gates; utilization; aspect ratio | >= 90%; <= 56.0%; <= 1.3 | 97.3%; 56.0%; 1.291 | same | change checks |
| Hand-off views | each read back | GDS, abstract (equal to release 2.1's), three timing models and SPEFs with fill, netlist and chains (equal to release 2.1's), six mode SDCs, density table | same | fill-check-* |
| The kit's extra DRC decks (not part of sign-off) | - | 39 of 39 decks finished in 5,219 s: density 2 (M2.j, M3.j), offgrid 9,728 (inside the SRAM views), the other 37 decks 0, the filler decks and sg13g2_maximal among them | same GDS | fill-drc-extra, runs/024 |

Power figures include SRAM power only where stated, and that part is an estimate from the SRAM models, as are the bank read slacks in runs/023.

## Releases

| Release | Commit | Release run made from | Record |
|---|---|---|---|
| 2.2 | b2ef00d | b2ef00d | runs/022 to 024 |
| 2.1 | f16ec64 | f16ec64 | runs/021 |
| 2.0 | a484f2e | fbf07a4 | runs/020 |
| 1.2 | f9bd552 | 0215394 | runs/017 |
| 1.1 | c2433d4 | 4eaabb1 | runs/016 |
| 1.0 | 2d58b5d | f0e1b99 | runs/012 |

Where tags are present, these commits carry v2.2, v2.1, v2.0, v1.2, v1.1 and v1.0. A release rebuilds from a fresh clone with an empty build folder, for example `git checkout f9bd552 && make signoff` for release 1.2. Release 2.0's RTL, scripts and flow are frozen, so `make signoff` of release 2.2 rebuilds release 2.0's database unchanged, the change of release 2.1 on it and the fill on that, and signs off all three, while `git checkout f16ec64 && make signoff` rebuilds release 2.1 alone with release 2.0. The make targets, the folders and the history of each release are in the *Pitlochry-IST Development Notes*.

## Working with the repository

The test command is `make ci`, which runs the model's tests, the document check, the function checks of release 2.0 at both grades, of the version 3 change with its patched bench and model and of the filled view, the fill stage on a small generated layout, the small extraction case of the fill, and the flow through placement. `make signoff` rebuilds everything from a clean checkout: release 2.0's layout, the change on it, the fill on that, the six sign-offs and every check of the project on the three databases (`SIGNOFF_JOBS=2` runs two sign-offs side by side). The change and the fill need the routed database, so they run in `make signoff` and not in CI.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, `patch`, z3 (for the change's read-select proof), and Python 3 with pytest and docutils. The pictures and the layer comparison use KLayout's Python module. The synthesis, layout, simulation and equivalence tools and the step each one runs are described in `tools/`. Generated files go under `build/`, which may be a link to a cache folder.
