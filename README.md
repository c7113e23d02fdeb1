# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 at 120 MHz, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

**Release 1.1.** `make signoff` in a fresh clone of commit 4eaabb1 with an empty build folder rebuilt the layout and every hand-off view, and gave `SIGNOFF PASS ist_top: 29 passed` with every check of the project passing on the same final database (runs/016). `signoff run signoff/ist_top.toml --release` then passed on that build with nothing pending (`SIGNOFF PASS ist_top: 30 passed`), at commit c2433d4, which only adds the run's figures to `runs/signoff.csv`; later commits change only documents, run records and comments. The release is tagged `v1.1` at c2433d4. It keeps release 1.0's RTL, testbench and outline, and rebuilds the clock tree, the hold repair and the scan_enable tree (runs/013 to 015). Release 1.0 is commit f0e1b99 with its figures in 2d58b5d, tagged `v1.0`; later commits leave its history as it was.

What is closed: the clk_core tree is 2,035 cells in place of 4,038, built of buffers (runs/013); the hold repair works on estimates from the extraction rules and, in the ECO, on sign-off's own extraction, so hold at sign-off is +0.083 ns with 2,203 hold buffers in place of +0.050 ns with 3,072; scan_enable is a placed tree of 1,640 buffers in place of 2,536 (runs/014); cell area fell to 1.0371 mm2 and setup rose to +0.259 ns.

What stays open (runs/016 gives each with its attempts): clk_core skew at the slow corner is 0.598 ns against an aim of 0.35 ns (0.552 ns in release 1.0), and 0.367 ns at the fast corner (0.250 ns), inside the root branches; 2,203 hold buffers against an aim of 1,600; full-load standard-cell power is 32.01 mW against an aim of 30.5 mW; global routing ends 143 tracks over its adjusted capacity, 19 of them in the spine against 379 in release 1.0, and detailed routing leaves no marker (runs/015). Four mutants survive, none of which can change a port (tb/README.rst). The block has no metal fill and is below the kit's minimum densities. Of the kit's extra rule decks on the release GDS, 38 finished: density found the missing fill (38 markers), offgrid found 9,728 Metal1 pin boxes off the 5 nm grid, all inside the kit's SRAM macros, which hold them off the grid in their own views, and the other 36 found nothing. The sg13g2_maximal deck had not finished after two hours and stays unjudged (runs/016).

## Targets and results

Release 1.1 figures come from its release run (runs/016, commit 4eaabb1), release 1.0 figures from runs/012 (commit f0e1b99), unless the last column names another.

| Target | Limit or aim | Release 1.1 | Release 1.0 | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | >= 0 (aim +0.15 ns) | +0.259 ns | +0.174 ns | sign-off |
| Hold, every mode, fast corner | >= 0 (aim +0.05 ns) | +0.083 ns | +0.050 ns | sign-off |
| Slew, capacitance, fanout; clock slew at typical | Liberty and SDC; 150 ps | met; met | met; met | sign-off |
| Static IR drop at full-load power | 1.6% (2% at 1.25 times) | 0.50% VDD, 0.50% VSS | 0.59%, 0.56% | sign-off |
| DRC (main rules), LVS, routing, antennas | 0 | 0, pass, 0 violations, 0 | same | sign-off |
| Bench, coverage, mutants, gate simulation | pass, 90%, 85% and 70% | 12 of 12, pass, 29 of 30 and 17 of 20, pass | 12 of 12, lines 100% and branches 98.9%, same mutants, pass | sign-off |
| Shift stalls at full rate; shifts in the full-load window | 0; >= 3072 | 0; 3200 | 0; 3200 | bench full_load |
| Idle standard-cell power | <= 15% of full load | 11.1% (3.54 of 32.01 mW) | 11.4% (3.75 of 32.89 mW) | power-ratio |
| Quarter-rate standard-cell power | <= 40% of full load | 34.8% (11.15 of 32.01 mW) | 34.7% | power-ratio |
| Full-load standard-cell power | aim <= 30.5 mW | 32.01 mW (open) | 32.89 mW | power-ratio |
| Full-load power, all cells, SRAM estimated | - | 38.55 mW | 39.46 mW | sign-off |
| Flops behind clock gates | >= 90% | 97.3% (262 of 9,867 free) | 97.3% | gating-share |
| SRAM enables in idle; bank reads per cycle while streaming | 0; <= 1 | 0; 1 | 0; 1 | enable-counts, power-ratio |
| Utilization of the free area (scan-inserted cells) | 56% | 56.0% (59.7% with the final cells, no fill) | 56.0% (61.8%) | check-floorplan |
| Aspect ratio; die area | <= 1.3; <= 3,522,030 um2 | 1.291; 3,522,030 um2 (2132.16 x 1651.86 um) | same | check-floorplan, sign-off goals |
| Cell area | aim <= 1.045 mm2 | 1.0371 mm2 | 1.0732 mm2 | sign-off |
| Instances | about 31,000 (ceiling 62,000) | 34,788 synthesized, 52,115 placed without fill | 34,788, 56,578 | sign-off, cell-breakdown |
| clk_core tree | aim <= 2,500 cells, fanout <= 8 | 2,035 cells, fanout 8 | 4,038 cells | clock-check |
| clk_core latency and skew, slow corner | aim skew <= 0.35 ns | 1.98 to 2.58 ns, skew 0.598 ns (open) | 2.11 to 2.66 ns, 0.552 ns | clock-check |
| Hold buffers | aim <= 1,600 | 2,203 (open) | 3,072 | hold-report |
| scan_enable buffers | about 1,400 | 1,640 | 2,536 | cell-breakdown |
| Global-route overflow | aim 0 | 143 tracks on 135 gcell edges (open) | 559 tracks | flow, runs/015 |
| Isolation after the acknowledge | <= 3 cycles | 2 cycles | 2 cycles | bench core model |
| Scan chains | 16, none ending on a synchronizer | 16 (15 x 610-611 on clk_core, 703 on clk_fabric), all shift | same | scan-shift, check-chains |
| Control outputs after reset, four states | none unknown | none unknown (RTL and final netlist) | same | xprop-reset |
| Hand-off views | each read back | abstract, three timing models, 16 chains and three SPEFs match the layout | same | check-abstract, check-timing-models, check-chains, check-spef |

Power figures include SRAM power only where stated, and that part is an estimate from the SRAM models. The split of each window by kind of cell and by unit is in doc/integration.rst and runs/016.

RTL freeze: the RTL was frozen at commit 52ffa11 (IST_DESCRIPTORS = 12) with the outline of runs/004: die 2132.16 x 1651.86 um, die_area_um2 3,522,030, core 2112.00 x 1629.18 um, aspect ratio 1.291, where the scan-inserted cells take 56.0% of the area that the macros and their 10 um halos leave free. Two RTL changes followed, both to the clock gating, for the quarter-rate power target (runs/008 and the *Pitlochry-IST Design Review*, section Clock gating after RTL freeze). Release 1.1 changes no RTL.

## Working with the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest. It runs the reference model's tests, the sign-off command's function checks (lock, design, bench, coverage and mutants) and the flow through placement with its checks: constraints in every mode, macro legality and supplies, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF, the floorplan and scan targets, and the share of gated flops. `make signoff` rebuilds every result from a clean checkout to GDS and the hand-off views (about 15 minutes on 8 threads), then runs the whole sign-off (about 35 minutes) and every check of the project on the same final database, gathers their output in `build/signoff_checks.txt`, and fails if any of them fails. `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.

The project needs the installed sign-off command `signoff`, which is the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator and Python 3 with pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in `tools/README.rst`. Every generated file goes under `build/`, which may be a link to a cache folder.

| Make target | Result |
|---|---|
| `make ci` | the checks of every landing (about 15 minutes) |
| `make signoff` | every result from a clean checkout, the whole sign-off and the project's checks |
| `make handoff` | GDS, LEF, Liberty per corner, the scan-inserted netlist with its chain description, SPEF per corner and the SDC of each mode, under `build/handoff/` |
| `make cases` | the bench's case files in `tests/cases/`, from the reference model |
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
| `constraints/` | SDC by mode (`func`, `shift`, `capture`), and the synthesis and layout constraints |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and ECO scripts with the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
