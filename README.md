# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 and sold at two speed grades, 120 MHz and 133 MHz, from one layout, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout of release 2.0: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

The picture above is `build/flow/routed.png` of release 2.0's release run, drawn without wires by `flow/image.tcl`. Releases 2.1 and 2.2 have the same cells in the same places. `doc/fill_window.png` shows one 800 x 800 um window of release 2.2's fill (`make fill-picture`).

**Release 2.2** is the tapeout view of version 3 at both grades: release 2.1's routed database with the block's own floating fill in its GDS, on the kit's filler datatypes from Activ to TopMetal2, under the kit's keep-out markers, so that the SoC's fill leaves the block as signed off. The database, netlist, cells, wiring and pins are release 2.1's. Metal2 and Metal3, where fixed tiles stopped at 29.75% and 32.51%, are filled with pieces cut from the free area itself and reach 35.64% and 36.64%. The nets of the tightest setup paths keep their fill 1.5 um away. *Pitlochry-IST Specification*, section Release 2.2, describes the fill, and records 022 to 027 give its runs. **Release 2.2 is signed off** in parts: both filled configurations passed sign-off with the release bars on commit a4f2680, and releases 2.0 and 2.1 in the release run of commit 9da2f5c, whose filled sign-offs failed only on fill vertices off the 5 nm grid, which a4f2680 fixes (runs/027). A release run of one commit, from a fresh clone, is still to be made.

**Release 2.1** is version 3, which adds the abandoned-test flags in STATUS[59:56] and reads 3 in ID[15:8], made as a metal-only change of release 2.0's routed database in 38 of its spare cells. **Release 2.0** is version 2, built from its RTL as one layout at the 133 MHz grade's 7.5 ns and signed off as both parts.

Still open:

- The hold bound with fill is +0.006 ns at the fast corner (+0.043 ns with grounded fill, +0.052 ns without fill).
- clk_core skew exceeds the aim of 0.35 ns in three root branches at the slow corner (0.499 ns overall), as in release 2.0.
- Full-load standard-cell power is 32.93 mW with fill against the aim of 30.5 mW (35.40 mW at 133 MHz).
- Global routing of release 2.0 ended 410 tracks over its adjusted capacity; detailed routing leaves no marker.
- Four mutants survive in sign-off's mutant check, none of which can change a port (*Pitlochry-IST Top-Level Bench*).

## Targets and results

Figures are release 2.2's on commit a4f2680 (runs/026 and 027): sign-off's from the release run of 9da2f5c for releases 2.0 and 2.1 and from the filled sign-offs of a4f2680, the project's from its checks on the same build. Sign-off times the database, which holds no fill, so its timing and power figures are release 2.1's, and the project's checks give them with the fill as grounded metal.

| Target | Limit or aim | 120 MHz part | 133 MHz part | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV, grounded fill | >= 0 (aim +0.10 ns) | +0.945 ns (sign-off without fill +1.079) | +0.112 ns (sign-off +0.246) | fill-timing; sign-off |
| Hold, fast corner: bound with fill, grounded fill, no fill | >= 0 (aim +0.05 ns) | +0.006, +0.043, +0.052 ns | same | fill-timing; sign-off |
| Clock slew at typical, registers and macros, with fill | 150 ps | 107.7 ps, 147.5 ps | same | fill-timing |
| Global density, Activ, GatPoly, Metal1 to Metal5 | 35 to 55%, >= 15%, 35 to 60% | 37.15%, 19.78%, 39.18%, 35.64%, 36.64%, 38.92%, 37.44% | same GDS | sign-off, fill-density |
| Global density, TopMetal1 and TopMetal2 | 25 to 70% | 36.51%, 33.13% | same GDS | sign-off, fill-density |
| Lowest 800 um window at a 100 um step (GatPoly: no rule) | >= 27% | Metal2 34.06%, all others higher | same GDS | fill-density |
| DRC (main and density decks), LVS with fill, routing, antennas | 0 | 0 (590 rules with density), pass, 0, 0 | same | sign-off |
| Fill as drawn clear of drawn metal and of the 1.5 um wiring | 0 | 0 shapes, none off the 5 nm grid | same GDS | fill-gaps |
| Database against release 2.1's; layers added to its GDS | frozen; fill and markers only | unchanged; fill and keep-out markers | same | sign-off frozen, fill-layer-compare |
| Static IR drop at full-load power with fill | 1.6% (2% at 1.25 times) | 0.564% (estimate, scaled) | 0.603% (estimate, scaled) | sign-off, scaled by the power ratio |
| Idle and quarter-rate standard-cell power with fill | <= 15%, <= 40% of full load | 11.6%, 36.7% | 11.6%, 37.6% | fill-power-ratio, -133 |
| Full-load standard-cell power with fill | aim <= 30.5 mW | 32.93 mW (open) | 35.40 mW | fill-power-ratio, -133 |
| SRAM enables in idle; pattern bank reads per cycle while streaming | 0; <= 1 | 0; 1 in the idle, quarter-rate and full-load runs | 0; 1 | enable-counts, -133 (runs/019 and 020) |
| Full-rate stream: stalls; shifts of all 128 channels across bank boundaries | 0; >= 3,072 | 0; 3,200 across three boundaries | 0; 3,200 | sign-off bench, `bench_shift_stall_cycles` and `bench_stream_shifts` (runs/signoff.csv) |
| Equivalence, RTL check, bench, coverage, mutants, gate simulation, faults | pass, 90%, 85% and 70% | as release 2.1 | same | sign-off |
| Flops behind clock gates; utilization; aspect ratio | >= 90%; <= 56.0%; <= 1.3 | 97.3%; 56.0%; 1.291 | same | change checks |
| Hand-off views | each read back | GDS, abstract, timing models and SPEFs with fill, netlist and chains, mode SDCs, density table | same | fill-check-* |
| The kit's 39 extra DRC decks (not part of sign-off) | - | on commit bea01e8's fill, 38 of 39 decks finished: only off-grid markers (9,728 inside the SRAM views, 2,774 of the fill, fixed in a4f2680); not yet run to the end on a4f2680 | same GDS | fill-drc-extra, runs/027 |

Power figures include SRAM power only where stated, and that part is an estimate from the SRAM models, as are the bank read slacks.

## Releases

| Release | Commit | Release run made from | Record |
|---|---|---|---|
| 2.2 | a4f2680 (filled view) | 9da2f5c, not yet a4f2680 | runs/022 to 027 |
| 2.1 | f16ec64 | f16ec64 | runs/021 |
| 2.0 | a484f2e | fbf07a4 | runs/020 |
| 1.2 | f9bd552 | 0215394 | runs/017 |
| 1.1 | c2433d4 | 4eaabb1 | runs/016 |
| 1.0 | 2d58b5d | f0e1b99 | runs/012 |

Where tags are present, the release commits carry v2.1, v2.0, v1.2, v1.1 and v1.0. A release rebuilds from a fresh clone with an empty build folder, for example `git checkout f9bd552 && make signoff` for release 1.2. `make signoff` of release 2.2 rebuilds release 2.0's database unchanged, the change of release 2.1 on it and the fill on that, and signs off all three. The make targets, the folders and the history of each release are in the *Pitlochry-IST Development Notes*.

## Working with the repository

The test command is `make ci`, which runs the model's tests, the document check, the function checks of releases 2.0, 2.1 and 2.2 at both grades, the fill stage on a small generated layout, the small extraction case of the fill, and the flow through placement. `make signoff` rebuilds everything from a clean checkout: release 2.0's layout, the change on it, the fill on that, the six sign-offs and every check of the project on the three databases (`SIGNOFF_JOBS=2` runs two sign-offs side by side). The change and the fill need the routed database, so they run in `make signoff` and not in CI.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, `patch`, z3 (for the change's read-select proof), and Python 3 with pytest and docutils. The pictures, the fill and the layer comparison use KLayout's Python module. The synthesis, layout, simulation and equivalence tools and the step each one runs are described in `tools/`. Generated files go under `build/`, which may be a link to a cache folder.
