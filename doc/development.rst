===============================
Pitlochry-IST Development Notes
===============================

Pitlochry-IST is built, checked and signed off by make from a clean checkout.
Every generated file goes under ``build/``, which may be a link to a cache
folder. These notes give the
make targets and folders of the project and the history of its releases.

Building and checking
=====================

The test command is ``make ci``, which ``.ci/run`` calls after installing
pytest and docutils. It runs these checks:

* the reference model's tests
* the document check, in which every reStructuredText document of the project
  parses without a warning (``test-check-docs`` shows it failing on planted
  faults)
* the sign-off command's function checks of the 120 MHz configuration (lock,
  design, bench, coverage and mutants)
* the lock, design and bench checks of the 133 MHz configuration, with its
  bench at 7.5 ns
* the lock, design and bench checks of both filled configurations, the fill
  stage and its checks on a small generated layout (``test-fill-cases``),
  and the small extraction case that decides where the fill goes
  (``fill-extraction-case``)
* the flow through placement against the 7.5 ns constraints, with its checks:
  the constraints of every mode of both grades, macro legality and supplies,
  the timing of ``scan_enable`` in shift and the check shown failing without it
  (``test-layout-checks``), equivalence of the placed netlist with the RTL,
  the early sign-off of the placed DEF in both configurations, the floorplan
  and scan targets, and the share of gated flops

``make signoff`` rebuilds every result from a clean checkout. It builds the
layout to GDS and its hand-off views, then the fill on that database with its
views, runs the four sign-off configurations (the layout and the filled view,
each at both grades) and every check of the project on both. ``SIGNOFF_JOBS``
runs that many sign-offs side by side, each on ``THREADS`` threads with its log in
``build/signoff_logs/``. The fill needs the routed database, so it runs in
``make signoff`` and not in CI. The checks' output is gathered in
``build/signoff_checks.txt``, and the target fails if any of them fails. ``make signoff SIGNOFF_FLAGS=--record`` also renews
``runs/signoff.csv`` (one sign-off at a time, whatever ``SIGNOFF_JOBS`` says),
and ``SIGNOFF_FLAGS=--release`` applies the release bars to all four
configurations.

The installed ``signoff`` command is the project's sign-off. ``patch`` is
needed for sign-off's planted faults. The notes in ``tools/`` give the
versions of the synthesis, layout, simulation and equivalence tools and the
step that each one runs.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result
   * - ``make ci``
     - the checks of every landing, through ``.ci/run`` (10 minutes 26
       seconds on three threads from a fresh clone of commit b2ef00d with an
       empty HOME, beside release 2.2's release run on twelve threads and the
       kit's extra decks on four; 8 passed, 0 failed)
   * - ``make signoff``
     - every result from a clean checkout, the sign-off of both grades and the
       project's checks on the final database
   * - ``make handoff``
     - GDS, LEF, Liberty per corner, the scan-inserted netlist with its chain
       description, SPEF per corner, the SDC of each mode of each grade and the
       spare list, under ``build/handoff/``
   * - ``make cases``
     - the bench's case files in ``tests/cases/``, from the reference model
   * - ``make check-docs``, ``test-check-docs``
     - the project's reStructuredText documents parsed with docutils, failing
       on any warning, and the check shown failing on
       ``tests/cases/doc_faults.rst``
   * - ``make scan-shift``, ``xprop-reset``, ``enable-counts``,
       ``power-ratio``, ``gating-share``, ``check-floorplan``, ``clock-check``
     - the project's own checks. Each has a ``test-`` target that shows it
       failing on a planted fault. The clock check also gives each root
       branch's latency and skew and the tree's size.
   * - ``make check-views``
     - the hand-off views read back: abstract, timing models against flat
       timing, chains, parasitics against sign-off's (``test-check-views``
       plants a fault in each)
   * - ``make cell-breakdown``, ``spine-report``, ``congestion-image``
     - the cells of the final layout by kind, the traffic and overflow in the
       spine, and a picture of the global-route congestion
   * - ``make hold-report``
     - the hold buffers of the final layout by unit, clock branch, mode and
       step, with the share of each path's hold that is clock skew
   * - ``make placement-units``
     - ``doc/placement_units.png``, the final placement coloured by unit
   * - ``make drc-extra``
     - the kit's DRC decks with the extra rules on the hand-off GDS, in the
       background, with a record of the decks that finished
   * - ``make macro-pins``, ``test-macro-pins``
     - the bench runs that assert ``rst_core_n`` alone, with a monitor on the
       pins and clock-gate enables of all twelve macros that fails any change
       between clk_core edges, and the check shown failing on a planted
       asynchronous clear
   * - ``make reset-cone``, ``test-reset-cone``
     - a trace of the synthesized netlist back from the write pins and clocks
       of all twelve macros that fails on any register in that fan-in whose
       value a reset can change between clk_core edges, with the wrapper's
       four isolation registers named as samplers of the synchronized reset,
       and the check shown failing on release 3.0's RTL and on the RTL with
       the wrapper's clock gate closed at the synchronized reset, each
       synthesized from a patched copy
   * - ``make layout-checks``, ``test-layout-checks``
     - the constraints of every mode of both grades on the placed database,
       with the worst ``scan_enable`` paths in shift, and the check shown
       failing on shift constraints that hold ``scan_enable``
   * - ``make fill-layout``
     - the fill stage on the final database: the database saved
       as the stage's own, the setup path query, the keep-out query and the
       filled GDS under ``build/fill/results/``
   * - ``make fill-gaps``
     - every fill shape as drawn clear of drawn metal, the macro views, the
       edge strip and the wiring that keeps 1.5 um, with the keep-out markers
   * - ``make fill-density``, ``test-fill-density``
     - each layer's global density and 800 um windows at the deck's step and
       at 100 um, and the check shown failing on a sparse TopMetal2 band
   * - ``make fill-layer-compare``, ``test-fill-layer-compare``
     - the filled GDS against the layout's (only fill and keep-out markers
       added), and the comparison shown failing on a moved cell and on drawn
       Metal3 and TopMetal1 rectangles
   * - ``make fill-timing``, ``test-fill-timing``
     - both grades in every mode and corner with the fill as grounded metal
       and without it, the hold bound, the capacitance added per net, the
       bank reads and the clock slew, and the report shown failing on planted
       records
   * - ``make fill-power-ratio``, ``fill-power-ratio-133``
     - the power ratios and full-load power on the filled parasitics
   * - ``make fill-handoff``, ``fill-inputs``
     - the filled view's hand-off views under ``build/fill/handoff/``, with the density
       table, and all that its sign-off and checks read
   * - ``make fill-check-abstract`` and the other ``fill-check-`` targets
     - the filled view's hand-off views read back
   * - ``make fill-picture``, ``fill-drc-extra``
     - one 800 um window of the filled layout, and the kit's DRC decks with
       the extra rules on the filled GDS in the background
   * - ``make fill-function``, ``test-fill-cases``, ``fill-extraction-case``
     - the filled configurations' lock, design and bench checks, the fill
       stage on a small generated layout (with L-shaped corridors, a ring
       round an island, the kit's filler decks and the same bytes on 2, 3 and
       4 workers), and the small extraction case

Folders
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tb/``
     - the self-checking top-level testbench, with the monitors and harnesses
       of the project's own checks in ``tb/checks/``
   * - ``model/``
     - the Python reference model and the generator of ``tests/cases/``
   * - ``constraints/``
     - SDC by mode (``func``, ``shift``, ``capture``), the two speed grades
       (``grade.sdc``), and the synthesis and layout constraints
   * - ``flow/``
     - floorplan, pins, power grid, scan, clock tree, routing and ECO scripts
       with the flow settings
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``
     - the sign-off configurations of the layout at 120 MHz (``ist_top.toml``)
       and 133 MHz (``ist_top_133.toml``) with their files
       (``ist_top_layout.toml``), of the filled view at both grades
       (``ist_top_fill.toml``, ``ist_top_fill_133.toml``) with its files,
       frozen table and goals (``ist_top_fill_common.toml``), the planted
       faults (``ist_top_faults.toml``), the part all four share
       (``ist_top_common.toml``) and the specification's locked limits.
       ``ist_top_eco.toml``, ``ist_top_eco_133.toml`` and their parts are
       release 2.1's and run at commit 344926a only
   * - ``eco/``
     - the make fragments of the fill (``fill.mk``, ``fill_cases.mk``), and
       release 2.1's metal-only change (patches, planted faults, the change
       script and its make fragments), which builds at commit 344926a and is
       no part of this tree's build or CI
   * - ``doc/``
     - specification, interface, design review, integration notes and these
       notes
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``tools/``
     - the make include, scripts and notes of the synthesis, layout,
       simulation and equivalence tools

Releases
========

Every release is named by its commit. In each case the release run was made
from an earlier commit, and the commits between the two change only documents,
run records and the tools' notes, and for release 1.2 the document check, so
the layout and its sign-off build from the same sources. Where tags are
present, the release commits are tagged as the table shows. A fresh clone
carries no tags, so the commands below name commits.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 18 12 18

   * - Release
     - Content
     - Commit
     - Release run made from
     - Record
     - Tag, where present
   * - 1.0
     - version 1 at 120 MHz
     - 2d58b5d
     - f0e1b99
     - 012
     - ``v1.0``
   * - 1.1
     - version 1 at 120 MHz, new clock tree, hold repair and scan_enable tree
     - c2433d4
     - 4eaabb1
     - 016
     - ``v1.1``
   * - 1.2
     - version 2 by ECO on release 1.1's routed database
     - f9bd552
     - 0215394
     - 017
     - ``v1.2``
   * - 2.0
     - version 2 from its RTL, sold at 120 MHz and 133 MHz
     - a484f2e
     - fbf07a4
     - 020
     - ``v2.0``
   * - 2.1
     - version 3 as a metal-only change of release 2.0, at both grades
     - f16ec64
     - f16ec64
     - 021
     - ``v2.1``
   * - 2.2
     - release 2.1 with the block's own fill, at both grades; the filled
       view signed off on a4f2680, no release run of one commit
     - a4f2680
     - 9da2f5c
     - 022 to 027
     - none
   * - 3.0
     - version 3 with its repairs, laid out from its RTL with the block's own
       fill, at both grades
     - dd5479f
     - dd5479f's development build; the fresh-clone run of c0de976 failed
     - 028
     - ``v3.0``
   * - 3.1
     - release 3.0 with the core-domain reset mended, laid out again with
       the block's own fill, at both grades
     - 85aee80
     - the development build: 6412bcf for the layout's sign-offs, 85aee80
       for the filled view's
     - 029
     - ``v3.1``
   * - 3.2
     - release 3.1 with isolation held through the first edges of a
       core-domain reset, laid out again with the block's own fill, at both
       grades
     - 61ecb46
     - the development build: 4d4f6ec for the layout's sign-offs, eb1eeef
       for the filled view's
     - 030
     - ``v3.2``

Each release rebuilds from a fresh clone with an empty build folder. For
example, release 1.1 is rebuilt by::

    git checkout c2433d4
    make signoff

Release 3.2
-----------

Release 3.2 holds ``coreN_isolate`` and ``coreN_safe_state`` from the moment a
core-domain reset is asserted: the wrapper's isolation registers take their own
value again while the synchronized reset is low, so a reset in the cycle after
the counting acknowledge, or in the first cycle of a release, leaves them as
they were. The bench run ``reset_handshake`` places resets on those
cycles, and ``make reset-cone`` names the four isolation state registers as
samplers of the synchronized reset. The layout's constraints now time the hold
of ``scan_enable`` across the two clocks, as the shift mode does, and the ECO
pads hold ends to 0.10 ns, which keeps the fill's hold bound above 0.
Record 030 gives the fault, the mend and the runs. The release run is repeated
by::

    git checkout 61ecb46
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2

Release 3.1 is rebuilt from its own commit, 85aee80, in the same way.

Release 3.1
-----------

Release 3.1 mends the core-domain reset of release 3.0: every core-domain
register from which a write to a macro can be reached now clears from the copy
of the reset that falls at a clk_core edge, and only the registers behind the
core's ports clear at once from the synchronized reset. The change is to the
RTL of a laid-out design, so release 3.1 is a new layout of the same flow, with
the block's own fill on its final database, signed off at both grades. ``make
reset-cone`` holds the synthesized netlist to the rule, and
``test-reset-cone`` shows it failing on release 3.0's RTL. Record 029 gives the
fault, the mend and the runs. The release run is repeated by::

    git checkout 85aee80
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2

On the development build, the four sign-offs passed with the release bars and
every check of the project but ``fill-timing`` passed; that check fails on the
fill's hold bound, -0.002 ns on one scan enable in the shift mode (record 029),
which release 3.1's ``signoff/pending`` lists.
Release 3.0 is rebuilt from its own commit, dd5479f, in the same way.

Release 3.0
-----------

Release 3.0 repairs version 3 (one DEADLINE_MISS per absolute deadline, both
handshake timeouts counted at the port, the descriptor write landed before its
reply, the end of a test on a header with N = 0, the acknowledge that counts
for a request, and the macro pins under a core-domain reset) and times
``scan_enable`` in the shift mode. The repairs change the RTL of a design that
had been laid out, so release 3.0 is a new layout rather than a change of
release 2.1's database. ``rtl/``, ``model/``, ``tb/`` and the case files hold
version 3 with the repairs, and ID[15:8] still reads 3. The layout is built at
the 133 MHz grade's 7.5 ns as in release 2.0, the fill of release 2.2 is drawn
on its final database, and both are signed off at both grades. Record 028
gives the repairs, their tests and the release run, which is repeated by::

    git checkout dd5479f
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2

The scripts, patches and configurations of release 2.1's metal-only change
stay in ``eco/`` and ``signoff/`` and run at commit 344926a, as do the make
targets that the tables above no longer list (``change-src``,
``change-layout``, ``change-function`` and the ``change-`` checks)::

    git checkout 344926a
    make change-inputs

Release 2.2
-----------

Release 2.2 is release 2.1's routed database with the block's own fill in its
GDS. ``make fill-layout`` saves release 2.1's database as the fill stage's own
and draws the fill into a copy of release 2.1's GDS, and the filled view is
signed off at both grades (``signoff/ist_top_fill.toml``,
``signoff/ist_top_fill_133.toml``) with the kit's density rules and a
``[frozen]`` table that holds the whole database to release 2.1's. Release
2.1's and release 2.0's sources, scripts and flow are unchanged, so ``make
signoff`` rebuilds both and signs them off as before. Records 022 to 026 give the measurement, the fill
attempts and the timing with fill. Record 027 gives the release run of commit
9da2f5c, which signed off releases 2.0 and 2.1 and failed the filled view only
on fill vertices off the 5 nm grid, and both filled sign-offs of commit
a4f2680, which passed. A release run of one commit is still to be made by::

    git checkout a4f2680
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2

Release 2.1
-----------

Version 3 adds the abandoned-test flags in STATUS[59:56] and reads 3 in
ID[15:8]. Release 2.1 makes it as a metal-only change of release 2.0's routed
database. Release 2.0's RTL, model, bench, cases, constraints and flow stay
as they are, and ``make signoff`` rebuilds release 2.0's database from them and
signs it off as before. The sources of version 3 are the patches in ``eco/``,
which ``make change-src`` applies to a copy of the tree. ``eco/abandoned.tcl``
wires 38 spare cells into release 2.0's final database and routes the touched
nets again, and the change is signed off at both grades
(``signoff/ist_top_eco.toml``, ``signoff/ist_top_eco_133.toml``) with a
``[frozen]`` table that holds release 2.0's base layers, pins, pin order,
outline, ports and grid layers. Record 021 gives the mapping and its trials.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit f16ec64 with an empty build folder. Release 2.1 is that commit. The
commits after it add the run's record and documents. The run is repeated by::

    git checkout f16ec64
    make signoff SIGNOFF_FLAGS=--release

Release 2.0
-----------

Version 2 holds per-core test outcome flags beside version 1's function.
STATUS[51:48] holds a bit per core that is set by a test ending with TEST_PASS,
and STATUS[55:52] one that is set by TEST_FAIL. CONTROL[3] clears all eight,
and ID[15:8] reads 2. Release 2.0 builds version 2 from its RTL as one netlist
and one layout at the 133 MHz grade's clk_core period of 7.5 ns. That database
is signed off twice, as the 120 MHz part (``signoff/ist_top.toml``) and as the
133 MHz part (``signoff/ist_top_133.toml``), whose bench and power run at
7.5 ns. The grades differ only in the clk_core period and the crossing bound,
both of which are given by ``constraints/grade.sdc``. The outline, pins, pin
order, macro placement and grid are release 1.1's.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit fbf07a4 with an empty build folder (record 020). It rebuilt the
layout and its hand-off views and passed both sign-offs and every check of the
project in 55 minutes on seven threads. Commit 2916520 records the run, and
release 2.0 is commit a484f2e, whose sources and scripts equal those of
fbf07a4. The run is repeated by::

    git checkout fbf07a4
    make signoff SIGNOFF_FLAGS=--release

Release 1.2
-----------

Release 1.2 added version 2 to release 1.1 the way a released block is changed.
Release 1.1's RTL, testbench, cases, constraints and flow stayed as they were
and rebuilt its database, and the change was a set of patches and a script in
``eco/`` on that routed database, with a sign-off configuration of its own
(``signoff/ist_top_eco.toml``). The release run was
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 0215394
with an empty build folder, which took 1 hour 21 minutes on seven threads, and
it is recorded at commit e5da708 (record 017). Release 1.2 is commit f9bd552,
whose Makefile and CI also hold the document check, added after the release
run. The command::

    git checkout f9bd552
    make signoff

rebuilds release 1.1's database, the ECO of release 1.2 on it and both of its
sign-offs.

Release 1.1
-----------

Release 1.1 kept release 1.0's RTL, testbench and outline, and rebuilt the
clock tree, the hold repair and the scan_enable tree (records 013 to 015). Its
release run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 4eaabb1 with an empty build folder (record 016). The sign-off with the
release bars then ran on that build at commit c2433d4, which is release 1.1.
``git checkout c2433d4 && make signoff`` rebuilds it, and so does the same
command at f9bd552, because release 1.2 builds release 1.1's database first.

Release 1.0
-----------

Release 1.0's release run was ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit f0e1b99 with an empty build folder (record 012). The
sign-off with the release bars ran on the same build at commit 2d58b5d, which
is release 1.0 and differs from f0e1b99 only in the figures it adds to
``runs/signoff.csv``.

RTL freeze
----------

The RTL was frozen at commit 52ffa11 (IST_DESCRIPTORS = 12) with the outline of
record 004: die 2132.16 x 1651.86 um, die_area_um2 3,522,030, core 2112.00 x
1629.18 um and aspect ratio 1.291. The freeze was reopened for the clock gates
of release 1.0 (commits 31001e8 and e6ebf8d, record 008, read against the
requirements in the *Pitlochry-IST Design Review*, section Clock gating after
RTL freeze), for the fold-back of version 2 in release 2.0 (record 018), and
for the repairs of version 3 in release 3.0 (record 028).
Release 1.2 left the RTL as it was and patched a copy. No timing report called
for a further RTL change.
