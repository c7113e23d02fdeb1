# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 and sold at two speed grades, 120 MHz and 133 MHz, from one layout, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout of release 2.0: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

**Release 2.0, version 2 at two speed grades.** Version 2 holds per-core test outcome flags beside version 1's function: STATUS[51:48] holds a bit per core set by a test that ends with TEST_PASS and STATUS[55:52] one set by TEST_FAIL, CONTROL[3] clears all eight, and ID[15:8] reads 2. Release 2.0 builds it from its RTL as one netlist and one layout at the 133 MHz grade's clk_core period of 7.5 ns and signs that database off twice: as the 120 MHz part (`signoff/ist_top.toml`) and as the 133 MHz part (`signoff/ist_top_133.toml`), whose bench and power run at 7.5 ns. The grades differ only in the clk_core period and the crossing bound, both given by `constraints/grade.sdc`. The outline, pins, pin order, macro placement and grid are release 1.1's, so the block is a drop-in, and 42 groups of spare cells stand ready for metal-only changes. `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit fbf07a4 with an empty build folder is the release run (runs/020): it rebuilt the layout and its hand-off views, passed both sign-offs and every check of the project in 55 minutes on seven threads. Release 2.0 is tagged `v2.0` at the commit that records that run, whose sources and scripts equal those of fbf07a4.

**Earlier releases** rebuild from their tags, each from a fresh clone with an empty build folder: `git checkout v1.2 && make signoff` rebuilds release 1.1's database, the ECO of release 1.2 on it and both of its sign-offs (runs/017); `git checkout v1.1 && make signoff` rebuilds release 1.1 (runs/016). Release 1.2 is tagged `v1.2` at commit f9bd552, release 1.1 `v1.1` at c2433d4 and release 1.0 `v1.0` at 2d58b5d.

The picture above is `build/flow/routed.png` of the release run, drawn without wires by `flow/image.tcl`.

What is closed in release 2.0: the fold-back of version 2 into the RTL, model, bench and cases (runs/018); setup at 7.5 ns in every mode at the slow corner with OCV, +0.274 ns against the aim of +0.10 ns, with no RTL change for timing; hold at both corners; the planned early macro clock that the bank read relies on at 7.5 ns; copies of inferred clock gates by location in place of release 1.1's buffers at far register clock pins (0 left, against 67); the hold repair on the routed database end by end, which took the hold buffers from 2,207 to 1,090 against the aim of 1,600; the spare groups, with their clock gates on units that stand still in idle; every target of the specification at both grades.

What stays open (runs/019 gives each with its attempts): skew inside three root branches of clk_core exceeds the aim of 0.35 ns at the slow corner (the scheduler's descriptor table 0.402 ns, the checker 0.446 ns with its spare flops, the fetch unit 0.354 ns; clk_core as a whole 0.498 ns, against 0.620 ns in release 1.2); full-load standard-cell power is 32.33 mW against the aim of 30.5 mW (34.75 mW at 133 MHz); global routing ends 410 tracks over its adjusted capacity, and detailed routing leaves no marker. Four mutants survive in the RTL, none of which can change a port (tb/README.rst). The block has no metal fill and is below the kit's minimum densities.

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

Power figures include SRAM power only where stated, and that part is an estimate from the SRAM models. The split of each window by kind of cell and by unit is in runs/019 and doc/integration.rst.

RTL freeze: the RTL was frozen at commit 52ffa11 (IST_DESCRIPTORS = 12) with the outline of runs/004: die 2132.16 x 1651.86 um, die_area_um2 3,522,030, core 2112.00 x 1629.18 um, aspect ratio 1.291. The freeze was reopened once, for the fold-back of version 2 in release 2.0 (runs/018); no timing report called for a further RTL change.

## Working with the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest and docutils. It runs the reference model's tests, the document check (every reStructuredText document of the project parses without a warning; `test-check-docs` shows it failing on planted faults), the sign-off command's function checks of the 120 MHz configuration (lock, design, bench, coverage and mutants), the lock, design and bench checks of the 133 MHz configuration with its bench at 7.5 ns, and the flow through placement against the 7.5 ns constraints with its checks: the constraints of every mode of both grades, macro legality and supplies, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF in both configurations, the floorplan and scan targets, and the share of gated flops. `make signoff` rebuilds every result from a clean checkout: the layout to GDS and its hand-off views, then both sign-off configurations on the one final database and every check of the project, gathers the checks' output in `build/signoff_checks.txt`, and fails if any of them fails. `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars to both configurations.

The project needs the installed sign-off command `signoff`, which is the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, `patch` (for sign-off's planted faults), and Python 3 with pytest and docutils; the pictures use KLayout's Python module. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in `tools/README.rst`. Every generated file goes under `build/`, which may be a link to a cache folder.

| Make target | Result |
|---|---|
| `make ci` | the checks of every landing (5 minutes 51 seconds on three threads from a fresh clone of commit 1364bfa with an empty HOME, through `.ci/run`) |
| `make signoff` | every result from a clean checkout, the sign-off of both grades and the project's checks on the final database |
| `make handoff` | GDS, LEF, Liberty per corner, the scan-inserted netlist with its chain description, SPEF per corner, the SDC of each mode of each grade and the spare list, under `build/handoff/` |
| `make cases` | the bench's case files in `tests/cases/`, from the reference model |
| `make check-docs`, `test-check-docs` | the project's reStructuredText documents parsed with docutils, failing on any warning, and the check shown failing on `tests/cases/doc_faults.rst` |
| `make scan-shift`, `xprop-reset`, `enable-counts`, `power-ratio`, `gating-share`, `check-floorplan`, `clock-check` | the project's own checks; each has a `test-` target that shows it failing on a planted fault; the clock check also gives each root branch's latency and skew and the tree's size |
| `make check-views` | the hand-off views read back: abstract, timing models against flat timing, chains, parasitics against sign-off's (`test-check-views` plants a fault in each) |
| `make cell-breakdown`, `spine-report`, `congestion-image` | the cells of the final layout by kind, the traffic and overflow in the spine, and a picture of the global-route congestion |
| `make hold-report` | the hold buffers of the final layout by unit, clock branch, mode and step, with the share of each path's hold that is clock skew |
| `make placement-units` | `doc/placement_units.png`, the final placement coloured by unit |
| `make drc-extra` | the kit's DRC decks with the extra rules on the hand-off GDS, in the background, with a record of the decks that finished |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench; `tb/checks/` holds the monitors and harnesses of the project's own checks |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`), the two speed grades (`grade.sdc`), and the synthesis and layout constraints |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and ECO scripts with the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of the 120 MHz part (`ist_top.toml`) and the 133 MHz part (`ist_top_133.toml`), their shared part (`ist_top_common.toml`), the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
