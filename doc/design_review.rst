===========================
Pitlochry-IST Design Review
===========================

The plan was reviewed by reading, before design work, against the requirements
alone. Each finding below was worked as a concrete case, and the fix is now in
the *Pitlochry-IST Specification* or the *Pitlochry-IST Interface*. Findings
R1 to R13 come from the first reading of the plan, and S1 to S6 from a second
one. The last column names the testbench run or project check that covers the
fix, and says so where it covers only a part.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The capture register shared the macro's gate, which passed only access
       edges, so DOUT was caught one access late. Streaming 0x1FE, 0x1FF, 0x200
       lost 0x1FF and took a stale word from bank 1.
     - serious
     - The gate passes the access edge and the edge after it, with the macro
       enables low on the second, and the capture register takes DOUT then.
     - ``full_load`` (three bank boundaries, every ``chain_in`` value and
       signature checked), ``quarter_rate``, ``half_rate`` (a set ending on
       the last word of a bank)
   * - R2
     - N patterns had only N windows. With N = 2 and L = 8, the pre-test state
       entered the MISR, three masks were live in a two-entry buffer, and the
       last response was never unloaded.
     - serious
     - The masks heading pattern p cover its own window, a set closes with two
       mask words and an unload window of zeros, and window 0 is not
       compacted.
     - ``fail_log`` (fault in the last pattern only), and every run with a
       test, because the core model starts each test from random chain
       contents
   * - R3
     - The EDF winner register still named the descriptor that had just
       finished. It ran twice in a row, then waited two periods, and its stale
       deadline raised a false miss.
     - serious
     - The deadline moves with the release, the running descriptor takes no
       part, the tree reruns after every change, and a start uses only a
       winner computed after the last change.
     - ``sched`` (two periodic descriptors: one test per period, each ending
       within its deadline, one advance per test read back, no miss)
   * - R4
     - The response side ran on the stimulus enable, but the round trip
       through the core is fixed in cycles, so one shift rate lost a response
       bit per channel and failed every signature.
     - serious
     - Responses are sampled at the edge that ends each shift pulse, so one
       set of golden signatures serves every rate (see S4).
     - ``quarter_rate`` and ``half_rate`` against the full-rate golden
       signatures of the ``full_load`` set
   * - R5
     - A quiesce timeout or wake left the release unchanged, so the hung
       core's descriptor won every tick. The other cores were never tested and
       timeout events filled the egress.
     - serious
     - A timed-out or aborted test is retried after RETRY_DELAY with its
       deadline unchanged. A passed deadline sends one miss and moves to the
       next release.
     - ``hung`` (core 0 never acknowledges, the other cores are tested within
       their deadlines, retry after RETRY_DELAY with the deadline unchanged),
       ``wake`` (retry), ``sched`` (a miss while waiting moves the descriptor
       to its next release)
   * - R6
     - A core-domain reset in the middle of a 64-word pattern load left the
       decoder taking payload word 24 as a header. It wrote a random
       descriptor and lost framing for good, and a cut reply lost its tail.
     - serious
     - Packets are framed by the last flags, a cut ingress packet is dropped
       to its end, a presented egress word is held until taken, and a cut
       reply is closed by one word with last set, followed by a reset event.
     - ``core_reset`` (300-word load cut after 100 words, the rest dropped and
       the next read answered, a held reply closed by a zero word, RESET_CORE
       sent), ``fabric_reset`` (200-word load cut after 60 words, the next
       write taken as a header)
   * - R7
     - The reset synchronizer's flops sat on scan chains. Shifting a 0 into
       the second stage reset about 8,300 core-domain flops in mid-shift.
     - serious
     - In test mode each domain takes its reset from the port through a mux
       after the synchronizer.
     - scan shift simulation (project script) with random data through every
       chain, sign-off crossings check in shift and capture
   * - R8
     - With about 510 flops on free-running clocks, the estimate gave idle at
       24% and quarter rate at 45% of full load (estimate).
     - serious
     - Root gates on the command unit and the scheduler, gates inferred by
       synthesis on the other enables (the packet-port data registers among
       them), at most about 250 free-running flops, and no packet traffic in
       the quarter-rate run.
     - Partly. The gated-flop script (at least 90%), the SRAM enable counts of
       ``idle``, ``quarter_rate`` and ``full_load``, and ``quarter_rate``
       streams with no packet traffic. Idle and quarter-rate power against
       full load are not yet checked, so the 250-flop budget is unproven.
   * - R9
     - With ``pkt_out_ready`` registered, the egress register cannot tell
       whether a word was taken, so it loses or repeats words or sends every
       other cycle.
     - moderate
     - ``pkt_out_ready`` is the load enable of the egress output register.
       ``pkt_in_ready`` stays registered and falls with two entries free.
     - ``backpressure`` (ready random at 50%, a 16-word REG_READ reply with no
       idle cycle while ready is held high)
   * - R10
     - Dropping isolation with the quiesce request released a core whose flops
       still held scan data.
     - moderate
     - Four-phase release. Isolation and safe state are held until the core,
       once reset by the SoC, drops its acknowledge.
     - ``wake`` (scan enable falls before the request, isolation held until
       the acknowledge is sampled low), the core model's check in every run
   * - R11
     - With plain compares, a release that wrapped past 2^48 made one
       descriptor pending at once and another not for 2^48 ticks.
     - moderate
     - Times are compared modulo 2^48 by the sign of their difference, within
       2^33 ticks of the timebase.
     - ``wrap``
   * - R12
     - A 50 um bank channel gave 5,491 um of row per pair, and its registers,
       pair select and hold cells filled 90% of it.
     - moderate
     - 60 um channels with one or two hold cells budgeted per SRAM input.
     - floorplan check (macro places, halos, the 60 um channels and the pin
       order), sign-off timing (fast-corner hold at the SRAM pins)
   * - R13
     - Golden words had no path to the compare, because the broadcast bus is
       fed only from the banks.
     - minor
     - Each channel unit returns its MISR to the checker on a registered bus.
     - ``fail_log`` (a fault on each of the four cores, log entries
       checked)
   * - S1
     - Core 0 is isolated in mid-shift and ``rst_core_n`` is asserted alone.
       Isolation dropped at once and core 0 drove the running SoC with scan
       data before its own reset.
     - serious
     - Isolation and safe state clear only in a reset of both domains. After a
       core-domain reset alone they fall when the acknowledge is sampled low.
     - ``core_reset`` (reset in mid-test, isolation held through the reset and
       until the acknowledge drops)
   * - S2
     - Core 0 never drops its acknowledge after release. The only sequencer
       waited for it for good, and cores 1 to 3 were never tested again.
     - serious
     - A release timeout reports the core, keeps it isolated, marks it blocked
       and frees the sequencer, and the test then ends with its own event. Its
       descriptors wait until the acknowledge drops.
     - Partly. ``hung`` holds core 2's acknowledge after release and checks
       RELEASE_TIMEOUT no earlier than the timeout, isolation kept, the block
       in STATUS, core 3 tested meanwhile, no test on core 2, and the block
       clearing. It allows but does not require the end event after
       RELEASE_TIMEOUT, and does not read LAST_RESULT then.
   * - S3
     - Release 1000, period 500, relative deadline 400, test from 1300 to
       1480. The miss at 1400 advanced the descriptor and the test end
       advanced it again, so the test due at 1500 never ran.
     - serious
     - A miss during a test sends the event only. The descriptor advances
       once, at the end of the test.
     - ``sched`` (miss while running, one event, DESC_READ during and after
       the test)
   * - S4
     - Sampling the response two cycles after the shift enable missed the
       last cell after each capture and advanced the ring L + 1 times on L
       slices, so a good core failed.
     - serious
     - Responses are sampled at the edge that ends a shift pulse, and only
       shift pulses clock the stimulus and response sides.
     - ``full_load``, ``quarter_rate``, ``half_rate`` (bench core model
       against the reference model's signatures)
   * - S5
     - ``rst_core_n`` fell 3 ns before a clk_fabric edge and cleared
       ``pkt_in_ready`` asynchronously. The fabric source, 4.5 ns away, saw it
       in some flops and not others and lost or repeated a word.
     - serious
     - A core-domain reset reaches ``pkt_in_ready`` only through a
       synchronizer into clk_fabric, and the cut packet is dropped to its end.
     - Partly. ``core_reset`` checks that ``pkt_in_ready`` falls within four
       clk_fabric edges and that exactly the cut packet and the next read are
       taken. It samples ready only at clk_fabric edges, so the absence of an
       asynchronous fall rests on the sign-off crossings check.
   * - S6
     - A core reset between packets made the decoder discard the next,
       complete request, which got no reply. A fabric reset after three of
       eight load words left the decoder writing the next header as payload.
     - serious
     - The fabric side keeps an in-packet bit and drops only a cut packet.
       After a fabric reset the decoder abandons its partial request.
     - ``core_reset`` (reset in mid-test while the port is idle, a read
       offered in the first cycle after it answered), ``fabric_reset`` (reset
       in mid-packet, the next write taken as a header and read back)

The review also left some meetings of requests to the specification (events
while the egress is full, a full log, a checkpoint interval that does not
divide N, a log read against a checker write, a load into the set being
streamed, a descriptor rewritten while it runs), and later clarifications added
the meetings of requests in one cycle. Their outcomes are in the *Pitlochry-IST
Interface*, section Meetings on one resource. The testbench covers the first
group in ``fail_log``, ``half_rate`` and ``sched``, except the load into the
set being streamed, whose order is left free. ``full_load`` loads into a bank
that the stream reads. No run sends a DESC_WRITE with an early or late
``pkt_in_last``, a read with payload words or a set that wraps past word 4095,
and no run forces a meeting in one cycle. For an unknown type the bench accepts
an ACK or a DATA reply, so it checks the status 3 but not the reply type.

Clock gating after RTL freeze
=============================

The quarter-rate power target missed after RTL freeze (42.5% of full load
against 40%). The power table of the final layout put the cause in two clock
branches that ran every cycle of a test whatever its rate. The scheduler's
gated clock stayed open for the whole test, because the sequencer runs, and it
carried the 425 inferred gates of the descriptor table. The channel unit's
clock was open from the start of a test to the end of its flush and fed about
150 inferred gates, although each stage of the unit loads only in the cycle
after its own pulse. The change gives the descriptor table a root gate of its
own, puts three stage gates behind the channel unit's root gate (shift,
response sample and MISR update) and a gate on the fetch unit's prefetch FIFO
storage. The change was read against the requirements, case by case, before
it was built. Run 012, the release, covers every case below: all twelve
testbench runs pass on the RTL and on the final netlist, the scan shift
passes through all 16 chains, and sign-off's slack check passes in every mode
and corner with the gating checks of the new gates included. Quarter-rate
power fell from 42.5% to 34.7% of full load and idle from 13.7% to 11.4%
(run 008 has each step).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - No.
     - Case worked through
     - Severity
     - Outcome
     - Covered by
   * - T1
     - A DESC_WRITE arrives while a test streams. ``desc_write`` sets
       ``write_capture``, and the table writes one cycle later on
       ``write_commit``. The table clock must run in that cycle although the
       sequencer is busy with the test.
     - checked
     - The table gate's enable is registered from ``write_capture``, so it is
       high in exactly the ``write_commit`` cycle.
     - ``sched`` (descriptor rewritten while it runs, read back by
       DESC_READ), and the scheduler's assertion that every table write,
       update or compare finds the table clock on
   * - T2
     - A test ends with a miss and the descriptor advances. The update
       pipeline goes from LOAD through FIRST and SECOND to STORE and may wait
       in STORE while a write holds the bus.
     - checked
     - The enable covers every cycle after one in which the update state is
       not idle, so STORE always finds the table clock on, also when it
       waits.
     - ``sched`` (miss while running, one DEADLINE_MISS, one advance at test
       end), the same assertion
   * - T3
     - Release and deadline compares are refreshed in the cycle after any
       change (tick, write, update, start, finish, block). After a reset the
       flags are stale until the first sequencer edge.
     - checked
     - The table enable holds the change and the stale flag of the cycle
       before, and is gated by the sequencer's own next enable, so every
       table register loads on exactly the edges it did before the change.
     - every run with a test; equivalence of the netlist with the RTL
       holds the table's behaviour to this RTL only
   * - T4
     - Quarter rate: a shift pulse every fourth cycle, a capture pulse, the
       unload window of zeros and a checkpoint. The ring and phase shifter
       load only with a shift pulse, the response register one cycle later,
       the MISR and checkpoint copy one cycle after that, while the
       checkpoint flags must fall again in the next cycle.
     - checked
     - The stage gates open on ``command_shift``, ``sample`` and ``update``,
       each a flop and a superset of its registers' enables. The checkpoint
       flags and the mask loading stay on the unit's root clock, and only
       the mask swap moves to the sample stage.
     - ``quarter_rate``, ``half_rate`` and ``full_load`` (every signature
       against the reference model), ``wrap``
   * - T5
     - Scan shift and capture through the new gates.
     - checked
     - Each new gate takes ``test_enable`` like the other RTL gates, so it
       is open in both test modes.
     - scan-shift check through all 16 chains
   * - T6
     - The enable of a root gate has little of the cycle, because the gate's
       clock arrives near the root while the enable flop's clock arrives at
       full insertion delay.
     - risk
     - The table gate's enable comes straight from a flop on the raw clock.
       The stage and FIFO gates sit behind their unit's root gate and take
       their enables from flops on that unit's clock, so their paths have
       nearly the whole cycle.
     - sign-off timing with the clock tree built, clock gating checks at
       the slow corner included

Outcome flags of version 2
==========================

Version 2 adds the per-core outcome flags in STATUS[55:48], the outcome clear
in CONTROL[3] and the version 2 in ID (*Pitlochry-IST Interface*, section Test
outcomes). The block changes by an ECO on release 1.1's routed database, so
the change was read against the interface and against that database, case by
case, before the ECO script was written. The flags sit in the command unit
beside the event queue, on the free-running clk_core behind a clock gate of
their own, and are set from the scheduler's event register. The output word
of a register read takes the flags and the new version between its old logic
and its flops. Record 017 has the plan and the runs. Release 2.0 builds
version 2 from its RTL, so rows U6 to U8, on the ECO's chains, leaves and hold
repair, hold for release 1.2 alone. In release 2.0 the flags are registers of
the command unit like any other, stitched, clocked and repaired by the flow,
and the sign-off of the release 2.0 layout covers the other rows where they
name the ECO netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - No.
     - Case worked through
     - Severity
     - Outcome
     - Covered by
   * - U1
     - A test ends in the cycle in which the outcome clear acts. The clear
       and the set meet in the same flop.
     - checked
     - The next value is the old flags without the clear, OR the set, so
       the test's own bit stays and the others clear. The flags' gate opens
       for either.
     - ``fail_log`` (the clear swept across the test end over consecutive
       core edges, each trial checked against the events-lost count); the
       fault in which the clear wins fails the testbench
   * - U2
     - A core-domain reset alone in the middle of a test. The test ends
       without an end event.
     - checked
     - The flags take the command unit's core-domain reset, so they read 0
       from the first cycle after the reset. No end event means no flag.
     - ``fail_log`` (reset in mid-test, STATUS read in the first cycle
       after it); the fault without a reset fails ``wake``, ``core_reset``
       and ``fail_log``
   * - U3
     - A fabric-domain reset alone while a test runs. The test goes on, and
       its end event may wait in the queue.
     - checked
     - The flags have no fabric-domain reset, and the flag is set when the
       event is raised, not when it is sent, so the outcome is kept.
     - ``fail_log`` (reset in mid-test, STATUS read in the first cycle
       after it); the fault in which the fabric reset clears the flags
       fails the testbench
   * - U4
     - A test ends while the event queue is full, so its end event is lost.
     - checked
     - The flags are set from the scheduler's event register ahead of the
       queue, so a lost event still sets its bit.
     - ``fail_log`` (each collision trial drops the end event from a full
       queue)
   * - U5
     - A register read of STATUS or ID is built in the cycle in which an
       event's second word goes out.
     - checked
     - The new read terms hold only in the register-send state while no
       event word is being finished, exactly where the RTL selects the
       register value, so every other word of the output register is as in
       release 1.1.
     - sign-off equivalence of the ECO netlist with the synthesized patched
       RTL; ``backpressure`` (register reads against a stalled egress)
   * - U6
     - The nine new flops join the scan chains. One chain growing by nine
       would leave the clk_core chains 610 to 620 flops long, against the
       rule that they are balanced within a domain.
     - checked
     - Each new flop goes into a different chain, the nearest of the
       shortest ones, so the clk_core chains hold 611 or 612 flops. Chain 15
       (clk_fabric, 703 flops) stays the longest, so a pattern still shifts
       in 703 cycles. The chain description is written again with them.
     - scan-shift check through all 16 chains of the ECO netlist
   * - U7
     - Hold on the new paths: the event register is on the scheduler's gated
       leaf and the flags behind a new gate on a free-running leaf, and the
       new scan hops are short.
     - risk
     - Hold is repaired on the new endpoints alone, to 0.05 ns, on
       sign-off's extraction, and the ECO routes again after each repair.
       The flags' gate takes the free-running leaf whose arrival puts the
       flags' clock nearest to the outcome clear's, since the nearest leaf
       left the flags 0.41 ns late and a scan hop 0.06 ns short of hold.
     - sign-off slack in every mode and corner, and the hold report
   * - U8
     - The leaves that take the new flops.
     - checked
     - The flags' gate takes a free load of a clk_core leaf within 400 um
       (U7) and drives a leaf buffer of its own, which drives the eight
       flags, the fanout limit. The first sign-off run of the ECO had the
       gate drive the flags directly and failed the clock slew limit at the
       typical corner (0.30 ns against 0.15 ns, record 017); the ECO script
       now also fails if a new flop's clock slew exceeds the worst of
       release 1.1's flops at the slow corner. A leaf is a net
       that drives sinks alone, because a load on a trunk delayed a whole
       subtree and broke hold on a path of release 1.1. The outcome clear
       takes a free load of the events-lost clear's leaf. The scan-enable tree has
       no free load near the command unit, so two new leaf buffers hang
       under the nearest tree net with room.
     - sign-off clocks and electrical; the clock check
   * - U9
     - Scan shift and capture through the flags' gate.
     - checked
     - The gate's test enable is on scan_enable like every other gate, so
       it is open in both test modes.
     - scan-shift check through all 16 chains
   * - U10
     - The version moves from 1 to 2 in ID[15:8].
     - checked
     - Bits 8 and 9 of the output word change only for a read of index 0.
     - every run's reset check reads ID; the fault that keeps version 1
       fails all twelve runs

Release 2.0
===========

Release 2.0 builds version 2 from its RTL as one layout at 7.5 ns and signs it
off as the 120 MHz and the 133 MHz part, with spare cells. The plan of that
release was read against the requirements before the work, which gave R14 to
R18. The specification's text of the release, with the planned early macro
clock, the gate copies, the spare groups and the grade constraints, was then
read again by a reviewer with no part in it, who had only the requirements,
the plan and the specification, and whose findings are R19 to R25. No RTL was
changed for timing, since the first 7.5 ns layout met setup with +0.252 ns
(record 018), so there was no RTL change to review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A two-cycle bank read gives 64.5 words in a pattern's 129 cycles,
       where a pattern takes 66 words from one bank, so the stream would stall
       about 3 cycles a pattern.
     - serious
     - No two-cycle read. The bank read closes at 7.5 ns in one cycle with
       the planned early macro clock.
     - ``full_load`` at 7.5 ns (``make function-133``): 3,200 shifts, 0
       stall cycles
   * - R15
     - With ideal clocks the bank read stands at about -0.13 ns at 7.5 ns,
       and cloning gates by location could split a macro from its capture
       registers and lose the early clock.
     - serious
     - The early macro clock is planned and derived (specification, section
       SRAM read), built by the clock tree script, and judged after the tree.
       Only inferred gates are copied, never an SRAM gate. The clock check
       requires 0.30 ns of offset.
     - bank read slack at both corners in records 018 and 019, and the clock
       check's offset lines
   * - R16
     - Spare flops with tied clock pins are unclocked registers in the
       constraints check.
     - serious
     - The group's gate takes clk_core and clocks the flops. Its enable is
       tied high, not low as planned, because a tied-low enable is a constant
       that timing analysis carries through the gate, which left the 84 spare
       flops unclocked again.
     - ``make layout-checks`` at both grades with the spares placed, and
       sign-off's constrained check
   * - R17
     - Version 2 alone was expected at 56.06% in the fixed outline, over
       56%.
     - minor
     - The floorplan check holds the utilization to at most 56.0% and is
       seen failing at 56.1%. Synthesis at 7.5 ns gave 0.9710 mm² of
       scan-inserted cells, 55.9%, so no area had to be recovered. Spares are
       counted apart.
     - ``check-floorplan`` in CI, ``test-check-floorplan``
   * - R18
     - A share of each grade's period would give the test ports 3.0 ns at
       7.5 ns, a third difference between the grades, and 3.0 ns in both
       fails the 120 MHz limit.
     - minor
     - The test ports keep 3.333 ns in both grades (``constraints/grade.sdc``).
     - sign-off port budgets in both configurations, ``check-mode-sdc``
   * - R19
     - With the spare gates open on the free-running clk_core, the 84 spare
       flops and the trunk out to them are clocked in idle too. Measured on
       the layout, idle rose to 14.5% of full load, against the limit of 15%.
     - moderate
     - Each spare gate takes the gated clock of the nearest unit that stands
       still in idle (a channel unit, the fetch unit, the checker or the
       command unit). Idle fell to 11.6%, and the spares take 0.03 mW there.
     - ``power-ratio`` on the final layout at both grades (record 019)
   * - R20
     - A mode read without a grade was timed at 120 MHz, so a 133 MHz
       configuration that lost its ``GRADE`` would pass paths down to
       -0.83 ns.
     - moderate
     - ``constraints/grade.sdc`` has no default grade and stops where the
       grade set by a file and ``GRADE`` differ. Both configurations set
       ``GRADE`` for each mode.
     - ``make layout-checks`` checks the clk_core period of every mode of
       both grades and stops on an unknown grade
   * - R21
     - The offset's derivation left out the early derate and the removal of
       the common clock path, and gave no minimum.
     - minor
     - The specification gives 0.14 ns to meet and 0.25 ns for +0.10 ns, and
       the clock check requires 0.30 ns.
     - ``test-clock-check`` (a macro planted at 0.120 ns), record 019
   * - R22
     - Read as written, the bank gate's enable flop was a load of its own
       gate, and a closed gate could never open again.
     - minor
     - Text only. The enable flop sits beside the gate on the parent branch,
       and only the flop that holds the gate open for the second edge is a
       load of the gate.
     - ``full_load`` across bank boundaries
   * - R23
     - The text had the hold effect of the early macro clock reversed.
     - minor
     - Text only. Paths into the macro gain the offset in hold, and the read
       path loses it against about 2.3 ns of clock-to-DOUT.
     - read hold at the fast corner in record 019 (+1.56 ns at least)
   * - R24
     - The scan_enable tree's counts were those of release 1.1.
     - minor
     - The specification gives 1,664 buffers on five levels for the 11,634
       pins with the gate copies.
     - the scan_enable tree's report in record 019
   * - R25
     - The port table gave only the 8.333 ns internal shares, so the binding
       2.75 ns of the channel ports at 7.5 ns appeared nowhere.
     - minor
     - The table gives both grades' shares.
     - sign-off port budgets of the 133 MHz configuration

Release 2.1
===========

Release 2.1 makes version 3 as a metal-only change of release 2.0's routed
database. Its plan was read against the requirements before the work, which
gave R26 to R30. The specification's section Release 2.1, with the mapping
onto the spare cells, was then read by a reviewer with no part in the change,
who had only the requirements and the plan. That reading came after three
trial mappings on a scratch copy of the database (record 021), which were
needed to find a mapping that fits, and before the change was wired into the
release database.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - Chains balanced within one flop would put the four new flops in four
       chains, so at least two would take scan data from flops on other gated
       branches. With about 0.5 ns of clk_core skew, such a hop can need
       0.4 ns of hold at the fast corner, more than a group's buffer and
       inverters give.
     - serious
     - The four flops join chain 8 as one piece beside the version 2 flags,
       which then holds 615 flops, fewer than the 703 of the clk_fabric
       chain. The second flop group's gate takes the clk_core leaf whose clock
       arrives nearest the flags' leaf. Groups 36 and 39 and the unused cells
       of five more groups stay free for hold.
     - hold in shift mode at the fast corner in both sign-offs of the change,
       ``change-scan-shift`` through every chain
   * - R27
     - Hanging the new flops on the version 2 flags' inferred gate adds far
       clock pins to that gate and a stage and long wires to its enable.
     - moderate
     - The enable has +3.23 ns of setup at 7.5 ns, but with the four flops
       on the two inferred gates the placement estimate puts 0.20 to 0.30 ns
       of clock slew on the eight flags at the typical corner, against
       0.08 ns in release 2.0 and the limit of 150 ps. So two spare gates
       clock the new flops, one per flop group, with the event or the clear
       as enable.
     - sign-off's clocks and slack checks at both grades, and the slacks of
       the flags' enable and next values before and after in record 021
   * - R28
     - If synthesis had left only a tie after the read stage, the new bits
       would enter one cycle later than bits 55:48.
     - moderate
     - The output word flops ``out_data[59:56]`` and ``out_data[8]`` are in
       the netlist, so the new bits enter at the stage of bits 55:48 and no
       stage flop is missing. ``eco/read_select.py`` shows on the start
       netlist that a mux2 on the STATUS select adds each flag without
       changing the bit otherwise.
     - the patched bench's STATUS reads on the edge of an abort and of a pass
       in RTL and gate simulation of the change's netlist, and sign-off's
       equivalence of that netlist with the synthesized version 3 RTL
   * - R29
     - Four groups hold 28 logic cells besides their buffers, which is the
       best case, and one more decode term needs a fifth group.
     - minor
     - The count is made by cell type. The change takes 37 cells in nine
       groups, and the mux2 (seven used) is the type that sets the number of
       groups on the read side.
     - the mapping tables of the specification (section Release 2.1) and
       record 021
   * - R30
     - The plan put the command unit both in the north strip and in the north
       half of the spine.
     - minor
     - The places come from release 2.0's database: the version 2 flags at
       (1171, 1332) in the north half of the spine and the output word bits
       59:56 at (1863, 1384) in the north strip, so the change has two
       clusters, each with its own list of groups within reach.
     - the group table of the specification, section Release 2.1
   * - R31
     - Built as the plan's text read, both flop groups took ``abandon_n``
       with core bit 1 in the same polarity and both flops of a group the
       same polarity of core bit 0, so a wake abort on core 1 read 0xF in
       STATUS[59:56] and aborts on cores 0, 2 and 3 set nothing (288 of the
       field's cases wrong).
     - serious
     - The text now gives every polarity: the second group's half takes
       core bit 1 inverted and each group's even flop core bit 0 inverted,
       both from inverters that release 2.0 already has on those bits, which
       the script takes by query.
     - sign-off's equivalence of the change's netlist with the synthesized
       version 3 RTL, and the patched bench in gate simulation (a wake abort
       and a quiesce timeout on every core, each followed by a STATUS read)
   * - R32
     - The plan left the new flops' scan enables out, and the scan_enable
       tree, packed in eights, has about six free leaf loads on the whole
       die. In the third trial mapping the new pins took free loads only at
       the top of the tree, one gate on the port's own net.
     - moderate
     - A spare buffer takes over the scan enable pin of the version 2 flag
       nearest it and drives that pin and the six new ones as a leaf of its
       own.
     - ``change-scan-shift`` through chain 8, and sign-off's electrical
       check of fanout
   * - R33
     - The flags' nets to the read muxes cross 770 to 1,226 um from drive-1
       flops, about 0.28 pF on the longest (an estimate at 0.2 fF/um),
       against the flop's limit of 0.3 pF.
     - moderate
     - The read muxes go to the bits in the order that makes those nets
       shortest, and the change stops on any new slew, load or fanout miss.
       On the change's database the longest flag net has 0.241 pF at the slow
       corner after extraction (record 021).
     - sign-off's electrical check and setup at 7.5 ns on the change's
       database
   * - R34
     - Left on the spare list, the used cells would count as spares, so the
       four flags would be spare flops on a chain and out of the gating and
       scan-shift figures.
     - minor
     - The change writes the list of used spares, the hand-off spare list
       marks them, and the gating, floorplan, cell-breakdown, scan-shift and
       spare-list checks of the change count them as logic.
     - the change's project checks (``change-gating-share``,
       ``change-check-floorplan``, ``change-check-spares``)
   * - R35
     - The table of cells within reach did not match the groups the text
       listed (18 flops and 9 gates for 11 groups), called group 36 within
       reach of both clusters, and used group 22, which lies 513 um from
       the flags.
     - minor
     - The text now has three clusters, the flags, the output word and the
       scheduler's event registers, whose decode group 22 serves from 174 um,
       and the counts are those of the twelve groups within reach.
     - none needed, a fault of the text

Release 2.2
===========

Release 2.2 adds the block's own fill to release 2.1's GDS. Its plan was read
by a reviewer with no part in it, with the requirements, the plan and the
kit's rule decks, fill generators and views at hand, who worked cases through
it and gave R36 to R40. Each was fixed in the plan before the fill stage was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - A GatPoly no-fill marker over the whole 2132.16 x 1651.86 um outline
       breaks the kit's rule GFil.i, which allows no GatPoly no-fill shape
       over 400 x 400 um, so every filled level would fail DRC.
     - serious
     - The Activ and GatPoly no-fill markers are drawn in 30 tiles of at
       most 400 x 400 um with 1 um between them. NoMetFiller, which has no
       size rule, covers the outline.
     - sign-off's DRC on the filled GDS of both grades (records 023 and
       027)
   * - R37
     - Swapping filler cells for decaps gains only 0.3 to 0.5 points of
       Activ, changes release 2.0's cells and base layers, and can break
       M1.b. The filler cells' tap Activ had been left out of the estimate
       (32.6% of the die against 35%).
     - serious
     - No cell is swapped. The unfilled figure is measured first (32.89%),
       and the halos get two columns of squares at the rule's minimum
       spacing, which give 0.1161 mm2 and close the gap. base_layers is
       frozen.
     - the density table before and after fill (records 022, 023 and 026),
       sign-off's density deck, frozen base_layers
   * - R38
     - Fill at the kit's minimum spacing adds about a fifth to a wire's
       capacitance, so 2.8 to 5.5 mm of such wire on one path would spend
       the 133 MHz grade's +0.246 ns.
     - moderate
     - Metal fill keeps 1.5 um from drawn metal, and 0.45 um only in a
       closer pass where a layer's global figure needs it. Clock and bank
       read nets always keep 1.5 um, and so do the nets of every setup path
       under 0.45 ns without fill at 7.5 ns.
     - ``fill-timing`` at both grades with the fill as grounded metal, with
       the capacitance added per net and the bank reads before and after
       (records 023 and 026)
   * - R39
     - Grounded fill gives every net its largest delay, which raises the
       hold slack of data paths, so it is no bound for hold against a margin
       of +0.052 ns.
     - moderate
     - Setup is judged with grounded fill. Hold is judged on the slack with
       no fill less the rise of the capture clock's arrival that the grounded
       fill gives at each endpoint, and also with no fill.
     - ``fill-timing`` (hold bound and no-fill hold at both grades, records
       023 and 026) and ``test-fill-timing``
   * - R40
     - The deck steps its 800 um windows from the block's origin, so a 20%
       band between two 40% regions reads 25.0% there and passes, while a
       chip window lying on the band reads 20%.
     - moderate
     - ``scripts/density.py`` also steps every layer's windows by 100 um
       and holds each to at least 27%. The integration notes give the worst
       window per layer.
     - ``fill-density``, and ``test-fill-density`` with a sparse band
       planted in TopMetal2

