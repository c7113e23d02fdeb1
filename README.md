# Pitlochry-IST

Pitlochry-IST is the in-system structural test controller of a four-core automotive zonal SoC. Once software has moved a core's tasks away, the block quiesces and isolates that core, streams compressed scan patterns from eight pattern banks into its 128 scan channels, compacts the responses into a 64-bit MISR and compares each checkpoint with a golden signature. Twelve test descriptors, ordered earliest deadline first against a 48-bit timebase, decide which core is tested when, so that every core is covered within its fault-tolerant time interval. The block is built in IHP SG13G2 and sold at two speed grades, 120 MHz and 133 MHz, from one layout, placed flat with twelve SRAM macros, and talks to the SoC over a 64-bit packet port on the 100 MHz fabric clock.

![Routed layout of release 3.2: eight pattern banks in two columns of facing pairs, the header and signature macros at the south end, the log macros at the north, the channel units along the four edges](doc/layout.png)

The picture above is `build/flow/routed.png` of release 3.2, drawn without wires by `flow/image.tcl`. `doc/fill_window.png` shows one 800 x 800 um window of its fill (`make fill-picture`).

**Release 3.2** is the tapeout view of version 3 at both grades. A core-domain reset asserted at any moment, the cycle after the counting acknowledge and the first cycle of a release included, leaves `coreN_isolate` and `coreN_safe_state` as they were until the reset has ended, because the wrapper's isolation registers take their own value again while the synchronized reset is low. Every core-domain register from which a write to one of the twelve macros can be reached clears from the copy of the reset that falls at a clk_core edge, as in release 3.1, and `make reset-cone` holds the synthesized netlist to that with the four isolation registers named as samplers of the synchronized reset. The change is to the RTL, so release 3.2 is a new layout in the same outline, pins and macro placement, with the block's own fill. The layout's constraints time the hold of `scan_enable` across the two clocks, as the shift mode does, and the ECO pads hold ends to 0.10 ns, which keeps the fill's hold bound above 0. Record 030 gives the fault, the mend and the runs. Sign-off gave **SIGNOFF PASS** with the release bars at both grades, layout and filled view, on the development build (commit 4d4f6ec for the layout, eb1eeef for the filled view), and every check of the project passed on it. The release commit, 61ecb46, adds to eb1eeef only the empty `signoff/pending`. No release run of one commit from a fresh clone has been made for it.

After release 3.2 the bench also checks that every deadline miss it takes carries 0 failing checkpoints, including a miss straight after a failing test (run `miss_failures`), and sign-off's faults check plants a miss that keeps the previous event's count. The RTL and layout are release 3.2's, and runs/031 gives the runs.

Releases 3.1 (commit 85aee80) and 3.0 (commit dd5479f) are rebuilt from their own commits. Releases 2.2, 2.1 and 2.0 were version 3 as a metal-only change of version 2's layout, with and without fill, and version 2 itself. Their change scripts, patches and configurations (`eco/` but for the fill's `fill.mk` and `fill_cases.mk`, and `signoff/ist_top_eco*`) stay outside the build and CI, and build at commit 344926a (*Pitlochry-IST Development Notes*, section Releases).

Still open:

- Full-load power is over the 30.5 mW aim (33.21 mW of standard-cell power with fill at 120 MHz, 35.66 mW at 133 MHz).
- Global routing ended 759 tracks over its adjusted capacity (472 in release 3.1, 212 in release 3.0); detailed routing leaves no marker.
- A header with L = 2 or 3 at full rate can fire the checker's assertion that the pipeline is empty at a checkpoint. Such a header is outside the Interface's ranges and the test still ends.
- With period 0, a descriptor whose deadline has passed keeps the selection against every later deadline (Interface, scheduling rule 6).
- Mutant 92 of sign-off's control draw (`u_channel0.u_wrapper.active` never reset) survived the bench in runs/031, and no test or argument covers it yet.

## Targets and results

Figures are release 3.2's, from the development build of commits 4d4f6ec and eb1eeef and their sign-offs (runs/030); release 3.1's are in runs/029. Sign-off times the database, which holds no fill, and the project's checks give the timing and power with the fill as grounded metal.

| Target | Limit or aim | 120 MHz part | 133 MHz part | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV, grounded fill | >= 0 (aim +0.10 ns) | +0.936 ns (sign-off without fill +1.114) | +0.103 ns (sign-off +0.303) | fill-timing; sign-off |
| Hold, fast corner: bound with fill, grounded fill, no fill | >= 0 (aim +0.05 ns) | +0.043, +0.073, +0.085 ns | same | fill-timing; sign-off |
| Clock slew at typical with fill: registers; macros | 150 ps (sign-off's, registers) | 117.6 ps; 135.5 ps (bank 5) | same | fill-timing |
| Global density, Activ, GatPoly, Metal1 to Metal5 | 35 to 55%, >= 15%, 35 to 60% | 37.16%, 19.78%, 39.24%, 35.80%, 36.50%, 38.94%, 36.42% | same GDS | sign-off, fill-density |
| Global density, TopMetal1 and TopMetal2 | 25 to 70% | 36.51%, 33.13% | same GDS | sign-off, fill-density |
| Lowest 800 um window at a 100 um step (GatPoly: no rule) | >= 27% | TopMetal2 32.57%, Metal5 33.31%, all others higher | same GDS | fill-density |
| DRC (main and density decks), LVS with fill, routing, antennas | 0 | 0 (with density), pass, 0, 0 | same | sign-off |
| Fill as drawn clear of drawn metal and of the 1.5 um wiring | 0 | 0 shapes, none off the 5 nm grid | same GDS | fill-gaps |
| Database against the layout's; layers added to its GDS | frozen; fill and markers only | unchanged; fill and keep-out markers | same | sign-off frozen, fill-layer-compare |
| Registers in the fan-in of the macros' write pins | none changes between clk_core edges | 0 of 456, with the 4 isolation registers as samplers (238 on release 3.0's RTL) | same | reset-cone |
| SRAM pins and clock-gate enables under a core-domain reset | change only at clk_core edges | 0 changes between edges on all 12 macros | same | macro-pins |
| `scan_enable` to the scan enables in shift | timed, >= 0 | +22.4 ns setup, +0.76 ns hold on the placed database (CI's build) | same | layout-checks; sign-off |
| Static IR drop at full-load power with fill | 1.6% (2% at 1.25 times) | 0.581% (sign-off, without fill) | 0.618% (sign-off, without fill) | sign-off, scaled by the power ratio |
| Idle and quarter-rate standard-cell power with fill | <= 15%, <= 40% of full load | 11.4%, 35.8% | 11.4%, 36.6% | fill-power-ratio, -133 |
| Full-load standard-cell power with fill | aim <= 30.5 mW | 33.21 mW (open) | 35.66 mW | fill-power-ratio, -133 |
| SRAM enables in idle; pattern bank reads per cycle while streaming | 0; <= 1 | 0; 1 | 0; 1 | enable-counts, -133 |
| Full-rate stream: stalls; shifts of all 128 channels across bank boundaries | 0; >= 3,072 | 0; 3,200 across three boundaries | 0; 3,200 | sign-off bench, `bench_shift_stall_cycles` and `bench_stream_shifts` |
| Equivalence, RTL check, bench, coverage, mutants, gate simulation, faults | pass, 90%, 85% and 70% | pass in all four configurations | same | sign-off |
| Flops behind clock gates; utilization; aspect ratio | >= 90%; <= 56.0%; <= 1.3 | 97.3%; 56.0% (971,617 um2 of 1,736,192); 1.291 | same | gating-share, check-floorplan |
| Hand-off views | each read back | GDS, abstract, timing models and SPEFs with fill, netlist and chains, mode SDCs, density table | same | fill-check-*, check-* |

Power figures include SRAM power only where stated, and that part is an estimate from the SRAM models, as are the bank read slacks.

## Releases

| Release | Commit | Release run made from | Record |
|---|---|---|---|
| 3.2 | 61ecb46 | development build: 4d4f6ec (layout), eb1eeef (filled view); no fresh clone | runs/030 |
| 3.1 | 85aee80 | development build: 85aee80 (filled view), 6412bcf (layout); no fresh clone | runs/029 |
| 3.0 | dd5479f | development build of dd5479f, no fresh clone | runs/028 |
| 2.2 | a4f2680 (filled view) | 9da2f5c, not a4f2680 | runs/022 to 027 |
| 2.1 | f16ec64 | f16ec64 | runs/021 |
| 2.0 | a484f2e | fbf07a4 | runs/020 |
| 1.2 | f9bd552 | 0215394 | runs/017 |
| 1.1 | c2433d4 | 4eaabb1 | runs/016 |
| 1.0 | 2d58b5d | f0e1b99 | runs/012 |

Where tags are present, the release commits carry v3.2, v3.1, v3.0, v2.1, v2.0, v1.2, v1.1 and v1.0. A release rebuilds from a fresh clone with an empty build folder, for example `git checkout f9bd552 && make signoff` for release 1.2. The make targets, the folders and the history of each release are in the *Pitlochry-IST Development Notes*.

## Working with the repository

The test command is `make ci`, which runs the model's tests, the document check, the function checks of the layout and the filled view at both grades, the fill stage on a small generated layout, the small extraction case of the fill, and the flow through placement with the reset-cone check of the synthesized netlist. `make signoff` rebuilds everything from a clean checkout: the layout, the fill on it, the four sign-offs and every check of the project on both (`SIGNOFF_JOBS=2` runs two sign-offs side by side). The fill needs the routed database, so it runs in `make signoff` and not in CI.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator, `patch`, and Python 3 with pytest and docutils. The pictures, the fill and the layer comparison use KLayout's Python module. The synthesis, layout, simulation and equivalence tools and the step each one runs are described in `tools/`. Generated files go under `build/`, which may be a link to a cache folder.
