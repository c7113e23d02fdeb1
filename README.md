# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 and sold at two speed grades, 120 MHz and 133 MHz, from one layout, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout of release 2.0: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

The picture above is `build/flow/routed.png` of the release run, drawn without wires by `flow/image.tcl`.

**Release 2.0** is version 2, which adds per-core test outcome flags in STATUS[55:48], cleared by CONTROL[3], and reads 2 in ID[15:8]. One netlist and one layout are built at the 133 MHz grade's clk_core period of 7.5 ns and signed off twice, as the 120 MHz part (`signoff/ist_top.toml`) and the 133 MHz part (`signoff/ist_top_133.toml`). Outline, pins and macro placement are release 1.1's, so the block is a drop-in, and 42 groups of spare cells stand ready for metal-only changes.

Closed in release 2.0:

- the fold-back of version 2 into the RTL, model, bench and cases (runs/018)
- setup at 7.5 ns in every mode, +0.274 ns against the aim of +0.10 ns, with no RTL change for timing
- hold at both corners, and the planned early macro clock that the bank read relies on
- copies of inferred clock gates by location in place of release 1.1's buffers at far register clock pins
- hold repair end by end on the routed database, from 2,207 hold buffers to 1,090
- the spare groups, whose clock gates sit on units that stand still in idle
- every target of the specification at both grades

Still open (runs/019 gives each with its attempts):

- clk_core skew exceeds the aim of 0.35 ns in three root branches at the slow corner (the scheduler's descriptor table 0.402 ns, checker 0.446 ns with its spare flops, fetch unit 0.354 ns), 0.498 ns overall against 0.620 ns in release 1.2.
- Full-load standard-cell power is 32.33 mW against the aim of 30.5 mW (34.75 mW at 133 MHz).
- Global routing ends 410 tracks over its adjusted capacity. Detailed routing leaves no marker.
- Four mutants survive in the RTL, none of which can change a port (*Pitlochry-IST Top-Level Bench*).
- There is no metal fill, so the block is below the kit's minimum densities.

## Targets and results

Figures come from the release run (runs/020, commit fbf07a4) unless the last column names another run.

| Target | Limit or aim | 120 MHz part | 133 MHz part | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | >= 0 (aim +0.10 ns) | +1.107 ns | +0.274 ns | sign-off |
| Hold, every mode, fast corner | >= 0 (aim +0.05 ns) | +0.053 ns | +0.053 ns | sign-off |
| Slew, capacitance, fanout; clock slew at typical | Liberty and SDC; 150 ps | met; 105.4 ps | met; 105.4 ps | sign-off |
| Static IR drop at full-load power | 1.6% (2% at 1.25 times) | 0.55% | 0.59% | sign-off |
| DRC (main rules), LVS, routing, antennas | 0 | 0, pass, 0 violations, 0 | same | sign-off |
| Bench, coverage, mutants, gate simulation | pass, 90%, 85% and 70% | 12 of 12, pass, 29 of 30 and 17 of 20, pass | same, bench at 7.5 ns | sign-off |
| Faults planted in the outcome flags | each fails the bench | 10 of 10 | - | sign-off faults |
| Shift stalls at full rate; shifts in the full-load window | 0; >= 3072 | 0; 3200 | 0; 3200 | bench full_load |
| Idle standard-cell power | <= 15% of full load | 11.6% (3.74 of 32.33 mW) | 11.6% (4.03 of 34.75 mW) | power-ratio, power-ratio-133 |
| Quarter-rate standard-cell power | <= 40% of full load | 36.7% (11.85 mW) | 37.5% (13.04 mW) | power-ratio, power-ratio-133 |
| Full-load standard-cell power | aim <= 30.5 mW | 32.33 mW (open) | 34.75 mW | power-ratio, power-ratio-133 |
| Full-load power, all cells, SRAM estimated | - | 38.85 mW | 41.14 mW | sign-off |
| SRAM enables in idle; bank reads per cycle | 0; <= 1 | 0; 1 | 0; 1 | enable-counts, enable-counts-133 |
| Flops behind clock gates | >= 90% | 97.3% (spares apart) | same | gating-share |
| Bank read slack, slow corner; read hold, fast corner | >= 0 | - | +0.634 ns; +1.96 ns (planned early clock 0.54 to 0.73 ns) | bank read report, runs/019 |
| Utilization of the free area (scan-inserted cells) | <= 56.0% | 55.9% (spares apart) | same | check-floorplan |
| Aspect ratio; die area | <= 1.3; <= 3,522,030 um2 | 1.291; 3,522,030 um2 (2132.16 x 1651.86 um) | same | check-floorplan, sign-off goals |
| Cell area | - | 1.0532 mm2 (spares 0.0107 mm2 of it) | same | sign-off, cell-breakdown |
| Instances | about 31,000 (ceiling 62,000) | 34,715 synthesized, 52,994 placed without fill | same | sign-off |
| Spare cells | about 41 groups, about 1% of the cell area | 42 groups, 630 cells, 10,745 um2 (1.04%) | same | check-spares |
| clk_core tree | aim <= 2,500 cells, fanout <= 8 | 2,209 cells, fanout 8 | same | clock-check, cell-breakdown |
| clk_core skew, slow corner | aim <= 0.35 ns in each root branch | 0.498 ns overall; three branches over (open) | same | clock-check |
| Register clock pins with a buffer of their own | 0 | 0 (release 1.1: 67) | same | flow log, runs/019 |
| Hold buffers | aim <= 1,600 | 1,090 | same | hold-report |
| scan_enable buffers | about 1,400 | 1,663 | same | cell-breakdown |
| Global-route overflow | aim 0 | 410 tracks (open) | same | flow, runs/019 |
| Isolation after the acknowledge | <= 3 cycles | 2 cycles | 2 cycles | bench core model |
| Scan chains | 16, none ending on a synchronizer | 16 (611 and 612 on clk_core, 703 on clk_fabric), all shift | same | scan-shift, check-chains |
| Control outputs after reset, four states | none unknown | none unknown (RTL and netlist) | same | xprop-reset |
| Hand-off views | each read back | abstract, three timing models, 16 chains, three SPEFs, six mode SDCs and the spare list match the layout | same | check-views |
| The kit's extra DRC decks (not part of sign-off) | - | 39 of 39 decks finished in 5,378 s: density 37 (no metal fill), offgrid 9,728 (inside the SRAM macro views), the other 37 decks 0, sg13g2_maximal among them | same GDS | drc-extra, runs/020 |

Power figures include SRAM power only where stated, and that part is an estimate from the SRAM models. The split of each window by kind of cell and by unit is in runs/019 and in the *Pitlochry-IST Integration Notes*, section Power and enables.

## Releases

| Release | Commit | Release run made from | Record |
|---|---|---|---|
| 2.0 | a484f2e | fbf07a4 | runs/020 |
| 1.2 | f9bd552 | 0215394 | runs/017 |
| 1.1 | c2433d4 | 4eaabb1 | runs/016 |
| 1.0 | 2d58b5d | f0e1b99 | runs/012 |

Where tags are present, these commits carry v2.0, v1.2, v1.1 and v1.0. A release rebuilds from a fresh clone with an empty build folder, for example `git checkout f9bd552 && make signoff` for release 1.2. The make targets, the folders and the history of each release are in the *Pitlochry-IST Development Notes*.

## Working with the repository

The test command is `make ci`, which runs the model's tests, the document check, the function checks of both grades and the flow through placement. `make signoff` rebuilds everything from a clean checkout and signs off both grades with every check of the project.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, `patch`, and Python 3 with pytest and docutils. The pictures use KLayout's Python module. The synthesis, layout, simulation and equivalence tools and the step each one runs are described in `tools/`. Generated files go under `build/`, which may be a link to a cache folder.
