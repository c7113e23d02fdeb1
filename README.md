# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 and sold at two speed grades, 120 MHz and 133 MHz, from one layout, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout of release 2.0: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

The picture above is `build/flow/routed.png` of release 2.0's release run, drawn without wires by `flow/image.tcl`. Release 2.1 has the same cells in the same places.

**Release 2.1** is version 3, which adds the abandoned-test flags in STATUS[59:56]: bit 56 + N is set when a test of core N ends with WAKE_ABORT or QUIESCE_TIMEOUT, by the rules of the outcome flags in STATUS[55:48], and ID[15:8] reads 3. It is made as a metal-only change of release 2.0's routed database (`eco/abandoned.tcl`): 38 of release 2.0's spare cells are wired into the command unit, only Metal1 to Metal5 and their vias change, and every cell of release 2.0 keeps its master, name and place. The change is signed off at both grades (`signoff/ist_top_eco.toml`, `signoff/ist_top_eco_133.toml`), beside release 2.0's own two sign-offs, which `make signoff` runs too. The sources of version 3 are patches in `eco/` to release 2.0's frozen RTL, model, bench and cases.

**Release 2.0** is version 2, built from its RTL as one layout at the 133 MHz grade's 7.5 ns and signed off as the 120 MHz and the 133 MHz part. Outline, pins and macro placement are release 1.1's, so the block is a drop-in, and it carries 42 groups of spare cells.

Closed in release 2.1:

- version 3 in 38 spare cells of nine groups, with no cell added, removed, moved or resized; equivalence with the synthesized version 3 RTL, LVS, DRC, antennas, the constraints and the clocks pass on the change's database
- setup in every mode at both periods and hold at both corners, with no repair: +0.246 ns at 7.5 ns against release 2.0's +0.274 ns
- only the masks of Metal2 to Metal5 and Via1 to Via4 differ from release 2.0's, by the layer comparison of the two GDS files
- the four new flops on chain 8 beside the version 2 flags (615 flops, below the 703 of the clk_fabric chain), each behind a spare clock gate
- the patched bench's checks of every case of the field, and 14 faults planted in the patched RTL, each failing it
- the surviving mutant that holds bank 0's clock gate open now fails the project's SRAM enable check, which sign-off's bench cannot hold
- every target of the specification at both grades, as in release 2.0

Still open (runs/019 and runs/021):

- clk_core skew exceeds the aim of 0.35 ns in three root branches at the slow corner (0.499 ns overall), as in release 2.0.
- Full-load standard-cell power is 32.35 mW against the aim of 30.5 mW (34.78 mW at 133 MHz).
- Global routing of release 2.0 ended 410 tracks over its adjusted capacity; detailed routing leaves no marker.
- Four mutants survive in sign-off's mutant check, none of which can change a port (*Pitlochry-IST Top-Level Bench*).
- There is no metal fill, so the block is below the kit's minimum densities.

## Targets and results

Figures are release 2.1's, from the release run of commit f16ec64 (runs/021), which passed all four sign-offs with the release bars and every check of the project in 1 hour 56 minutes on seven threads, unless the last column names another run. Release 2.0's own figures are in runs/020.

| Target | Limit or aim | 120 MHz part | 133 MHz part | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | >= 0 (aim +0.10 ns) | +1.079 ns | +0.246 ns | sign-off |
| Hold, every mode, fast corner | >= 0 (aim +0.05 ns) | +0.052 ns | +0.052 ns | sign-off |
| Slew, capacitance, fanout; clock slew at typical | Liberty and SDC; 150 ps | met; 105.4 ps | met; 105.4 ps | sign-off |
| Static IR drop at full-load power | 1.6% (2% at 1.25 times) | 0.55% | 0.59% | sign-off |
| DRC (main rules), LVS, routing, antennas | 0 | 0, pass, 0 violations, 0 | same | sign-off |
| Equivalence with the synthesized version 3 RTL; RTL check | pass | pass, pass | same | sign-off |
| Base layers, pins, pin order, outline, ports, grid layers | as release 2.0 | unchanged | same | sign-off frozen |
| Cells added, removed, moved, resized; nets routed again | 0; - | 0, 0, 0, 0; 386 | same | sign-off goals |
| Layers that differ from release 2.0's GDS | Metal1 to Metal5, Via1 to Via4 only | Metal2 to Metal5, Via1 to Via4 | same GDS | layer-compare |
| Bench, coverage, mutants, gate simulation | pass, 90%, 85% and 70% | 12 of 12, pass, 29 of 30 and 17 of 20, pass | same, bench at 7.5 ns | sign-off |
| Faults planted in the abandoned-test flags | each fails the bench | 14 of 14 | 14 of 14 | sign-off faults |
| Shift stalls at full rate; shifts in the full-load window | 0; >= 3072 | 0; 3200 | 0; 3200 | bench full_load |
| Idle standard-cell power | <= 15% of full load | 11.6% (3.75 of 32.35 mW) | 11.6% (4.04 of 34.78 mW) | change-power-ratio, -133 |
| Quarter-rate standard-cell power | <= 40% of full load | 36.7% (11.86 mW) | 37.5% (13.05 mW) | change-power-ratio, -133 |
| Full-load standard-cell power | aim <= 30.5 mW | 32.35 mW (open) | 34.78 mW | change-power-ratio, -133 |
| Full-load power, all cells, SRAM estimated | - | 38.88 mW | 41.17 mW | sign-off |
| SRAM enables in idle; bank reads per cycle | 0; <= 1 | 0; 1 | 0; 1 | change-enable-counts, -133 |
| Flops behind clock gates | >= 90% | 97.3%, the four used spare flops among them | same | change-gating-share |
| Utilization of the free area (scan-inserted cells) | <= 56.0% | 56.0% (971,664 um2, of which 622 um2 used spares) | same | change-check-floorplan |
| Aspect ratio; die area | <= 1.3; <= 3,522,030 um2 | 1.291; 3,522,030 um2 (2132.16 x 1651.86 um) | same | check-floorplan, sign-off goals |
| Spare cells | - | 38 used in 9 groups, 592 free | same | change-check-spares |
| clk_core skew, slow corner | aim <= 0.35 ns in each root branch | 0.499 ns overall; three branches over (open) | same | change-clock-check |
| Scan chains | 16, none ending on a synchronizer | 16 (611 to 615 on clk_core, 703 on clk_fabric), all shift | same | change-scan-shift, change-check-chains |
| Control outputs after reset, four states | none unknown | none unknown (RTL and netlist) | same | change-xprop-reset |
| Hand-off views | each read back | abstract, three timing models, 16 chains, three SPEFs, six mode SDCs and the spare list with its used cells match the layout | same | change-check-* |
| The kit's extra DRC decks (not part of sign-off) | - | 39 of 39 decks finished in 5,230 s: density 37 (no metal fill), offgrid 9,728 (inside the SRAM macro views), the other 37 decks 0, sg13g2_maximal among them | same GDS | drc-extra, runs/021 |

Power figures include SRAM power only where stated, and that part is an estimate from the SRAM models. The split of each window by kind of cell and by unit is in runs/019 and in the *Pitlochry-IST Integration Notes*, section Power and enables.

## Releases

| Release | Commit | Release run made from | Record |
|---|---|---|---|
| 2.1 | f16ec64 | f16ec64 | runs/021 |
| 2.0 | a484f2e | fbf07a4 | runs/020 |
| 1.2 | f9bd552 | 0215394 | runs/017 |
| 1.1 | c2433d4 | 4eaabb1 | runs/016 |
| 1.0 | 2d58b5d | f0e1b99 | runs/012 |

Where tags are present, these commits carry v2.1, v2.0, v1.2, v1.1 and v1.0. A release rebuilds from a fresh clone with an empty build folder, for example `git checkout f9bd552 && make signoff` for release 1.2. Release 2.0's RTL, scripts and flow are frozen, so `make signoff` of release 2.1 rebuilds release 2.0's database unchanged and signs it off as before, and `git checkout fbf07a4 && make signoff` rebuilds it alone. The make targets, the folders and the history of each release are in the *Pitlochry-IST Development Notes*.

## Working with the repository

The test command is `make ci`, which runs the model's tests, the document check, the function checks of release 2.0 at both grades and of the version 3 change with its patched bench and model, and the flow through placement. `make signoff` rebuilds everything from a clean checkout: release 2.0's layout, the change on it, the four sign-offs and every check of the project on both databases. The change needs the routed database, so it runs in `make signoff` and not in CI.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, `patch`, z3 (for the change's read-select proof), and Python 3 with pytest and docutils. The pictures and the layer comparison use KLayout's Python module. The synthesis, layout, simulation and equivalence tools and the step each one runs are described in `tools/`. Generated files go under `build/`, which may be a link to a cache folder.
