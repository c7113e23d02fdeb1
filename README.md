# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 at 120 MHz, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout of release 1.2: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

**Version 2, toward release 2.0.** Version 2 holds per-core test outcome flags beside version 1's function: STATUS[51:48] holds a bit per core set by a test that ends with TEST_PASS and STATUS[55:52] one set by TEST_FAIL, CONTROL[3] clears all eight, and ID[15:8] reads 2. Release 1.2 made it as an ECO on release 1.1's routed database; the RTL, reference model, testbench and cases of this repository are now version 2 itself, and the ten faults planted in the outcome flags are faults of the 120 MHz configuration, `signoff/ist_top.toml`. Release 2.0 builds one netlist and one layout at the 133 MHz grade's clk_core period of 7.5 ns and signs that database off twice: as the 120 MHz part (`signoff/ist_top.toml`) and as the 133 MHz part (`signoff/ist_top_133.toml`). The two grades share `constraints/grade.sdc`, which gives the clk_core period and the crossing bound of each. Release 2.0 is not yet signed off: the figures below are those of releases 1.2 and 1.1.

**Earlier releases** rebuild from their tags, each from a fresh clone with an empty build folder: `git checkout v1.2 && make signoff` rebuilds release 1.1's database, the ECO of release 1.2 on it and both sign-offs (runs/017); `git checkout v1.1 && make signoff` rebuilds release 1.1 (runs/016). Release 1.2 is tagged `v1.2` at commit f9bd552 (release run of commit 0215394), release 1.1 `v1.1` at c2433d4 (release run of commit 4eaabb1), and release 1.0 `v1.0` at 2d58b5d.

The picture above is `build/eco/routed.png` of release 1.2's release run, drawn without wires by `flow/image.tcl`.

What is closed in release 1.2: the outcome flags as the *Pitlochry-IST Interface*, section Test outcomes, gives them, with the clear against a test end in the same cycle, a core-domain reset clearing them and a fabric-domain reset leaving them; the testbench plays that scenario against the reference model and ten faults planted in the changed RTL each fail it; sign-off of the ECO database passed with its goals met (cells added 76 of at most 80, none removed or moved, 420 of at most 600 nets routed again), and every check of the project passed on it.

What stays open (runs/016 and 017 give each with its attempts): clk_core skew at the slow corner is 0.620 ns against an aim of 0.35 ns (0.598 ns in release 1.1; the outcome flags are the latest registers, runs/017); 2,207 hold buffers against an aim of 1,600; full-load standard-cell power is 32.05 mW against an aim of 30.5 mW; global routing of release 1.1 ends 143 tracks over its adjusted capacity and detailed routing leaves no marker. Four mutants survive in release 1.1's RTL, none of which can change a port (tb/README.rst). The block has no metal fill and is below the kit's minimum densities. Of the kit's 39 extra rule decks, all finished on the GDS of both releases (the sg13g2_maximal deck in 6,680 s on release 1.2's and 6,384 s on release 1.1's, with no marker); besides the density and fill markers, only the offgrid deck found markers, 9,728 Metal1 pin boxes inside the kit's SRAM macro views (runs/017, section The kit's extra DRC decks).

## Targets and results

Release 1.2 figures come from the release run of runs/017 (commit 0215394): the ECO configuration's sign-off and the project's checks on the ECO database. Release 1.1 figures come from its release run (runs/016, commit 4eaabb1), unless the last column names another.

| Target | Limit or aim | Release 1.2 | Release 1.1 | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | >= 0 (aim +0.15 ns) | +0.258 ns | +0.259 ns | sign-off |
| Hold, every mode, fast corner | >= 0 (aim +0.05 ns) | +0.083 ns | +0.083 ns | sign-off |
| Slew, capacitance, fanout; clock slew at typical | Liberty and SDC; 150 ps | met; 132.0 ps | met; 132.5 ps (in the release run of runs/017) | sign-off |
| Static IR drop at full-load power | 1.6% (2% at 1.25 times) | 0.50% VDD, 0.50% VSS | 0.50%, 0.50% | sign-off |
| DRC (main rules), LVS, routing, antennas | 0 | 0, pass, 0 violations, 0 | same | sign-off |
| The kit's extra DRC decks (not part of sign-off) | - | 39 of 39 decks finished: density 38 (no metal fill), offgrid 9,728 (inside the SRAM macro views), the other 37 0 | 39 of 39 finished (runs/017); the same markers | eco-drc-extra, drc-extra (runs/016, 017) |
| Bench, coverage, mutants, gate simulation | pass, 90%, 85% and 70% | 12 of 12 (patched bench), pass, 29 of 30 and 17 of 20, pass | 12 of 12, pass, 29 of 30 and 17 of 20, pass | sign-off |
| Faults planted in the changed RTL | each fails the bench | 10 of 10 | - | sign-off faults |
| Cells added, removed, moved; nets routed again | <= 80, 0, 0; <= 600 | 76, 0, 0; 420 (0 resized) | - | sign-off frozen and goals |
| Shift stalls at full rate; shifts in the full-load window | 0; >= 3072 | 0; 3200 | 0; 3200 | bench full_load |
| Idle standard-cell power | <= 15% of full load | 11.1% (3.55 of 32.05 mW) | 11.1% (3.54 of 32.01 mW) | power-ratio |
| Quarter-rate standard-cell power | <= 40% of full load | 34.8% (11.16 of 32.05 mW) | 34.8% (11.15 of 32.01 mW) | power-ratio |
| Full-load standard-cell power | aim <= 30.5 mW | 32.05 mW (open) | 32.01 mW | power-ratio |
| Full-load power, all cells, SRAM estimated | - | 38.59 mW | 38.55 mW | sign-off |
| Flops behind clock gates | >= 90% | 97.3% (262 of 9,876 free) | 97.3% (262 of 9,867 free) | gating-share |
| SRAM enables in idle; bank reads per cycle | 0; <= 1 | 0; 1 | 0; 1 | enable-counts, power-ratio |
| Utilization of the free area (scan-inserted cells) | 56% | 56.0% (59.8% with the final cells, no fill) | 56.0% (59.7%) | check-floorplan |
| Aspect ratio; die area | <= 1.3; <= 3,522,030 um2 | 1.291; 3,522,030 um2 (2132.16 x 1651.86 um) | same | check-floorplan, sign-off goals |
| Cell area | aim <= 1.045 mm2 | 1.0384 mm2 | 1.0371 mm2 | sign-off |
| Instances | about 31,000 (ceiling 62,000) | 34,850 synthesized (patched RTL), 52,191 placed without fill | 34,788, 52,115 | sign-off, cell-breakdown |
| clk_core tree | aim <= 2,500 cells, fanout <= 8 | 2,036 cells, fanout 8 | 2,035 cells | clock-check |
| clk_core latency and skew, slow corner | aim skew <= 0.35 ns | 1.98 to 2.60 ns, skew 0.620 ns (open) | 1.98 to 2.58 ns, 0.598 ns | clock-check |
| Hold buffers | aim <= 1,600 | 2,207 (open) | 2,203 | hold-report |
| scan_enable buffers | about 1,400 | 1,642 | 1,640 | cell-breakdown |
| Global-route overflow | aim 0 | release 1.1's (the ECO routes incrementally) | 143 tracks on 135 gcell edges (open) | flow, runs/015 |
| Isolation after the acknowledge | <= 3 cycles | 2 cycles | 2 cycles | bench core model |
| Scan chains | 16, none ending on a synchronizer | 16 (7 x 611 and 8 x 612 on clk_core, 703 on clk_fabric), all shift | 16 (610 and 14 x 611, 703) | scan-shift, check-chains |
| Control outputs after reset, four states | none unknown | none unknown (patched RTL and ECO netlist) | same | xprop-reset |
| Hand-off views | each read back | abstract (equal to release 1.1's), three timing models, 16 chains and three SPEFs match the layout | same | eco-check-views, check-views |

Power figures include SRAM power only where stated, and that part is an estimate from the SRAM models. The split of each window by kind of cell and by unit is in doc/integration.rst and runs/016.

RTL freeze: the RTL was frozen at commit 52ffa11 (IST_DESCRIPTORS = 12) with the outline of runs/004: die 2132.16 x 1651.86 um, die_area_um2 3,522,030, core 2112.00 x 1629.18 um, aspect ratio 1.291, where the scan-inserted cells take 56.0% of the area that the macros and their 10 um halos leave free. Two RTL changes followed, both to the clock gating, for the quarter-rate power target (runs/008 and the *Pitlochry-IST Design Review*, section Clock gating after RTL freeze). Release 1.1 changes no RTL. Release 1.2 changes the command unit's RTL only through `eco/rtl.patch`, applied to a copy under build/ (the *Pitlochry-IST Design Review*, section Outcome flags of release 1.2).

## Working with the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest and docutils. It runs the reference model's tests, the document check (every reStructuredText document of the project parses without a warning; `test-check-docs` shows it failing on planted faults), the sign-off command's function checks of the 120 MHz configuration (lock, design, bench, coverage and mutants), the lock, design and bench checks of the 133 MHz configuration with its bench at 7.5 ns, and the flow through placement against the 7.5 ns constraints with its checks: the constraints of every mode of both grades, macro legality and supplies, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF in both configurations, the floorplan and scan targets, and the share of gated flops. `make signoff` rebuilds every result from a clean checkout: the layout to GDS and its hand-off views, then both sign-off configurations on the one final database and every check of the project, gathers the checks' output in `build/signoff_checks.txt`, and fails if any of them fails. `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars to both configurations.

The project needs the installed sign-off command `signoff`, which is the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, `patch` (for sign-off's planted faults), and Python 3 with pytest and docutils; the pictures use KLayout's Python module. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in `tools/README.rst`. Every generated file goes under `build/`, which may be a link to a cache folder.

| Make target | Result |
|---|---|
| `make ci` | the checks of every landing (8 minutes 34 seconds on three threads from a fresh clone of commit e5da708 with an empty HOME, through `.ci/run`) |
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
