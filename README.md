# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 at 120 MHz, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

**The block is not signed off.** The whole sign-off of commit e430297 gave SIGNOFF PASS (runs/007: 29 checks passed, setup +0.424 ns, hold +0.088 ns, DRC and LVS clean, IR drop 0.57%), but one of the project's own targets misses: quarter-rate standard-cell power is 42.5% of full load against 40% (runs/006). It stands in `signoff/pending` with its cause. The project's checks were last run on the layout of runs/006, which the ECO of runs/007 changed by 25 added and 19 resized cells. The kit's extra DRC rules are left out of the sign-off runs, as at a release of over 10,000 cells.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | >= 0 | +0.424 ns | sign-off, runs/007 |
| Hold, every mode, fast corner | >= 0 | +0.088 ns | sign-off, runs/007 |
| Slew, capacitance, fanout | Liberty and SDC | met (1 pin 0.75 ps over in runs/006, mended by the ECO margin) | sign-off, runs/007 |
| Static IR drop at full-load power | 1.6% (2% at 1.25 times) | 0.57% | sign-off, runs/007 |
| DRC (main rules), LVS, routing, antennas | 0 | 0, pass, 0 markers, 0 | sign-off, runs/007 |
| Bench, coverage, mutants, gate simulation | pass, 90% | 12 of 12, lines 100% and branches 99.4%, 29 of 30 and 17 of 20, pass | sign-off, runs/007 |
| Shift stalls at full rate | 0 | 0 | bench full_load |
| Shifts in the full-load window | >= 3072 | 3200 | bench full_load |
| Idle standard-cell power | <= 15% of full load | 13.7% | power-ratio, runs/006 |
| Quarter-rate standard-cell power | <= 40% of full load | **42.5%** (open) | power-ratio, runs/006 |
| Flops behind clock gates | >= 90% | 97.4% (261 of 9,866 free) | gating-share, runs/006 |
| SRAM enables in idle; bank reads per cycle while streaming | 0; <= 1 | 0; 1 | enable-counts, runs/006 |
| Utilization of the free area (scan-inserted cells) | 56% | 56.0% | floorplan check, runs/004 |
| Aspect ratio | <= 1.3 | 1.291 (die 2132.16 x 1651.86 um) | runs/004 |
| Instances | about 31,000 (ceiling 62,000) | 34,790 synthesized (32,719 logic), 55,709 placed | sign-off, runs/003 and 007 |
| Isolation after the acknowledge | <= 3 cycles | 2 cycles | bench core model |
| Scan chains | 16, none ending on a synchronizer | 16 (15 x 610-611 on clk_core, 703 on clk_fabric), all shift | scan-shift, runs/006 |
| Control outputs after reset, four states | none unknown | none unknown (RTL and netlist) | xprop-reset, runs/006 |

Power figures include SRAM power only where stated, and that part is an estimate from the macros' Liberty energies. The full-load window draws 41.5 mW in all (sign-off, typical corner).

RTL freeze: the RTL is frozen at commit 52ffa11 (IST_DESCRIPTORS = 12) with the outline of runs/004: die 2132.16 x 1651.86 um, die_area_um2 3,522,030, core 2112.00 x 1629.18 um, aspect ratio 1.291, where the scan-inserted cells take 56.0% of the area that the macros and their 10 um halos leave free. A later RTL change needs a reason from a report, a review or a failing test.

## Working with the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest. It runs the reference model's tests, the sign-off command's function checks (lock, design, bench, coverage and mutants) and the flow through placement with its checks: constraints in every mode, macro legality and supplies, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF, the floorplan and scan targets, and the share of gated flops. `make signoff` rebuilds every result from a clean checkout to GDS and the hand-off views (about five minutes on 8 threads), then runs the whole sign-off and the project's own checks.

The project needs the installed sign-off command `signoff`, which is the project's sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator and Python 3 with pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in `tools/README.rst`. Every generated file goes under `build/`, which may be a link to a cache folder.

| Make target | Result |
|---|---|
| `make ci` | the checks of every landing (about 15 minutes) |
| `make signoff` | every result from a clean checkout, the whole sign-off and the project's checks |
| `make handoff` | GDS, LEF, Liberty per corner, the scan-inserted netlist with its chain description, SPEF per corner and the SDC of each mode, under `build/handoff/` |
| `make cases` | the bench's case files in `tests/cases/`, from the reference model |
| `make scan-shift`, `xprop-reset`, `enable-counts`, `power-ratio`, `gating-share`, `check-floorplan` | the project's own checks; each has a `test-` target that shows it failing on a planted fault |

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
