===========================
Pitlochry-IST Specification
===========================

The design
==========

Pitlochry-IST is the in-system structural test controller of the zonal SoC.
The SoC has four real-time cores, and every core must be tested within its
fault-tolerant time interval. When software has moved the tasks off one core,
the controller quiesces and isolates that core, streams compressed scan
patterns into its 128 scan channels, compacts the responses into a MISR and
compares the MISR with a golden signature. Test descriptors decide which core
is tested when, earliest deadline first.

The block is built in IHP SG13G2. It runs at 120 MHz on ``clk_core``, and its
packet port runs on a 100 MHz fabric clock that is asynchronous to it. It is
placed flat as one level, top module ``ist_top``, with twelve SRAM macros and
about 31,000 instances planned. Software reaches it only through the packet
port. Configuration, descriptors, pattern sets and golden signatures are loaded
by packets, and the block answers every request and reports every test as an
event. What is seen at the ports and registers is specified bit for bit in the
*Pitlochry-IST Interface*. This document describes how the block is built and
derives its sizes and margins.

This is version 3 of the block. Beside version 1's function it holds a sticky
pass flag and a sticky fail flag for each core in STATUS[55:48], which software
clears with CONTROL[3], and the abandoned-test flags in STATUS[59:56], and
ID[15:8] reads 3. Release 1.1 was version 1, and release 1.2 added version 2 to
release 1.1's routed layout by a functional ECO. Release 2.0 built version 2
from its RTL as one netlist and one layout, which is sold as a 120 MHz part and
as a 133 MHz part (section Speed grades). Release 2.1 made version 3 as a
metal-only change of release 2.0's routed database (section Release 2.1), and
release 2.2 added the block's own fill to it (section Release 2.2). Release 3.0
builds version 3 with its repairs from the RTL as a new layout in the same
outline, with the fill of release 2.2, the tapeout view at both grades (section
Release 3.0), and releases 3.1 and 3.2 lay out again with the core-domain reset
mended (sections Release 3.1 and Release 3.2). Every release rebuilds from its commit, which the
*Pitlochry-IST Development Notes* list. Where a size or layout figure below
comes from release 1.1, the text says so and names its run.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module (instance)
     - Contents
   * - Packet port
     - ``ist_packet_port`` (``u_packet_port``)
     - Ingress and egress asynchronous FIFOs of 8 entries of 65 bits (data and
       last), Gray pointers, port registers, the fabric-side in-packet bit and
       the reset handshake of each side
   * - Command
     - ``ist_command`` (``u_command``)
     - Packet decoder, reply builder, configuration and status registers, the
       event queue, the test outcome flags, and the write and read paths into
       the banks, headers, signatures, descriptors and failure log
   * - Scheduler
     - ``ist_scheduler`` (``u_scheduler``)
     - 48-bit timebase, descriptor table, EDF selection tree, update pipeline,
       test sequencer, header macro ``u_header``
   * - Pattern fetch
     - ``ist_pattern_fetch`` (``u_fetch``)
     - Banks ``u_bank0`` to ``u_bank7``, load and stream arbitration, bank
       address generator, 8 x 64 prefetch FIFO, rate divider and window
       sequencing, the stream bus to the channel units
   * - Channel unit (four)
     - ``ist_channel_unit`` (``u_channel0`` to ``u_channel3``)
     - ``ist_decompressor``, ``ist_xmask``, ``ist_compactor`` (spatial
       compactor and MISR) and ``ist_wrapper_control``
   * - Checker
     - ``ist_checker`` (``u_checker``)
     - Signature macro ``u_signature``, log macros ``u_log_low`` and
       ``u_log_high``, checkpoint compare and log writer
   * - Wrappers
     - ``ist_sram_512x64``, ``ist_sram_256x64``, ``ist_sram_256x32``,
       ``ist_clock_gate``, ``ist_sync``, ``ist_reset_sync``,
       ``ist_core_reset``
     - The only modules that instantiate kit cells or macros

The twelve memories are single-port kit macros. The banks are
RM_IHPSG13_1P_512x64_c2_bm_bist, the header and signature memories are
RM_IHPSG13_1P_256x64_c2_bm_bist, and the two RM_IHPSG13_1P_256x32_c2_bm_bist
macros are written together as one 256 x 64 failure log. In every wrapper
A_DLY is tied high, the BIST port is tied off and the byte mask is all ones.

Stream path
===========

The eight banks form one pattern space of 4,096 words, with the bank given by
address bits 11 to 9. A pattern set is a header entry in ``u_header`` and a
run of words in the pattern space. For each pattern the set holds two mask
words and then the stimulus words, one for every two shifts, and two more mask
words close the set. The header format and the exact layout are in the
*Pitlochry-IST Interface*, section Pattern sets.

The fetch unit reads at most one bank word per cycle. Each macro clock goes
through its own clock gate, which passes the access edge and the edge after
it, with A_MEN, A_REN and A_WEN low on the second. DOUT is valid only about
6.5 ns after the access edge (see the SRAM read budget below), so it goes
straight into a 64-bit capture register in the wrapper, on the same gated clock
as the macro, and is taken on that second edge. In the next cycle the 2:1
select between the two banks of a pair and the 4:1 select at the spine feed
the prefetch FIFO. A write edge also clocks the capture register. This is
harmless because the select reads a capture register only in the cycle after
a read.

The fetch captures the stream parameters when the sequencer starts the
stream. Addresses count modulo 4096 and run straight across bank boundaries.
Because every bank has its own capture register, a boundary costs no cycle.
The first pulse comes about 12 cycles after the start, once the prefetch FIFO
and the reads in flight hold 8 words or the whole set has been issued. The
masks of window 0 are fetched and loaded like the others but never used. An
abort gives no end of stream to the sequencer. The stream path flushes in
about 5 cycles instead, and the sequencer waits until it is idle.

The prefetch FIFO feeds a broadcast bus (32-bit stimulus slice, 64-bit mask
word and control), which is registered at the fetch output and again at the
input of each channel unit. Only the unit of the core under test has its clock
enabled.

Pattern loads arrive from the command unit one word at a time. A load into a
bank that the stream does not read in that cycle is written at once. A load
into the bank that the stream reads waits for a cycle in which that bank is
free. The first word of a load may wait one cycle while the fetch unit's clock
gate opens, and the load then runs at one word per cycle beside a stream.

Channel unit
============

Stimulus side
-------------

The decompressor is a 64-bit ring generator with 32 injectors, followed by a
phase shifter to the 128 channels. The ring generator updates in one cycle,
and its feedback loop is never pipelined. The phase shifter output is
registered, and that register drives ``chN_chain_in``. A shift command in the
unit's input register raises the clock and scan enables and loads the
phase-shifter register on the same edge, so the core sees its scan-in data
during the pulse. The stimulus side (slice register, ring generator and phase
shifter register) is clocked only for shift pulses.

Response side
-------------

``chN_chain_out`` is registered at the port. The response of a shift pulse is
the value that the core shows during the pulse cycle, so the port register
takes it at the edge that ends that pulse, which is also the edge at which the
core shifts. The sample therefore does not depend on the shift rate, and one
set of golden signatures serves full, half and quarter rate. The registered
response is ANDed with the window's 128-bit X-mask, reduced by the spatial
compactor to 64 bits and clocked into the 64-bit MISR one cycle later. The
mask is double buffered, so the mask of the next window loads while the
current one is in use. Capture pulses clock nothing in the unit but the port
registers.

At each checkpoint the unit keeps a copy of its MISR and returns it to the
checker on a registered 64-bit bus, with a valid and a last flag. The golden
signatures stay in ``u_signature`` beside the checker.

Wrapper control
---------------

The wrapper control registers ``coreN_quiesce_ack`` and ``coreN_wake`` at the
port. ``coreN_quiesce_req`` rises 2 cycles after the sequencer raises its
request, because the wrapper's clock gate opens first. The isolation register
is set on the edge after the acknowledge is first sampled, and only if the
request is still out in the cycle after the sample, so isolation reaches the
port two cycles after the acknowledge, within the limit of three. The wake and
acknowledge registers keep their last value while the gate is shut between
tests. A wake therefore counts only while the request is out, the sample taken
at the edge at which the request rises included. An acknowledge counts only
once it has been sampled low during the request, and the scheduler's quiesce
timeout reads only an acknowledge sampled during it, because one left high by
an earlier request must neither isolate the core nor stop the timeout. A
sampled wake stops the pulses directly, ahead of the sequencer's abort.

Release is the second half of a four-phase handshake. We drop scan enable,
then the quiesce request one cycle later, and hold isolation and safe state
until the core drops its acknowledge. The SoC drops it only after it has reset
the core, so the core's test state never reaches the SoC.

The wrapper registers have their own clock gate, open from the quiesce request
until isolation has dropped, so they watch the acknowledge also while the rest
of the unit is gated and after a core-domain reset. The isolation and
acknowledge registers are cleared only by a reset of both domains together. A
core-domain reset alone leaves them set until the acknowledge is sampled low.
The gate is held open during a reset of both domains, so that every register
behind it takes its reset value, and shut during a core-domain reset alone.

Scheduler
=========

Each descriptor holds its core, pattern set, enable, period, relative deadline,
next release and absolute deadline, 171 bits, plus two compare flags. Release
and deadline are absolute timebase values, so nothing counts down in idle. The
timebase advances only in cycles with a registered ``timebase_tick``. The tick
is registered twice, so that the scheduler's root gate opens a cycle ahead of
the timebase update. Times are compared modulo 2^48 by the sign of their 48-bit
difference, which is exact while every live value lies within 2^33 ticks of
the timebase, so the timebase may wrap.

After every tick, descriptor write, release or deadline update, test end and
change of the blocked cores, each descriptor compares its release and its
deadline with the timebase, and a tournament tree picks the pending descriptor
with the earliest absolute deadline, with ties going to the lower index. The
tree is pipelined two levels per stage. The running descriptor and the
descriptors of a blocked core take no part. Every change restarts the tree,
and a test starts only from a winner that was computed after the last change.
It does not start while a deadline miss waits or an update runs, nor in a
cycle with a tick, nor from the cycle in which the command unit issues a
descriptor write until the selection has been recomputed from it.

A descriptor write lands in the table 2 cycles after the request reaches the
scheduler, once the absolute deadline has been summed, and DESC_READ data
comes 2 to 4 cycles after the request. The command unit builds the ACK of a
DESC_WRITE only after the write has landed. One shared pipeline makes every
later update of a release and deadline in four cycles: the advance at a test end,
the move to the next release after a miss, and the retry. A descriptor write
to the same descriptor cancels an update in flight.

When no test runs, the sequencer takes the winner through these steps: header
read, quiesce request, isolation, stream, checkpoints, release and end event.
A quiesce timeout drops the request, and the sequencer then waits, under the
release timeout, for isolation to be low before the retry. A release timeout
frees the sequencer and marks the core blocked, so one core that never drops
its acknowledge cannot stop the testing of the other three. A core also counts
as blocked when it is isolated outside a test after a core-domain reset. The
failure count of a test is 12 bits wide and saturates. The test outcomes and
the descriptor updates that follow each of them are rules of the interface,
given in the *Pitlochry-IST Interface*, sections Descriptors and scheduling
and Core handshake.

Packet port and command
=======================

Packets are a header word and payload words, framed by ``pkt_in_last`` and
``pkt_out_last``. The ingress and egress FIFOs are the only data crossings
between the two clocks. Their Gray pointers pass through two-flop
synchronizers (``ist_sync``). The write pointer takes one more register on the
read side, one more than the reader's view of the partner's reset flag, so a
pointer that jumps in a reset of the write side is never used before that
reset has been seen. ``pkt_in_ready`` is registered and falls while two
ingress entries are still free. ``pkt_out_ready`` is the load enable of the
egress output register, so a word can follow a transfer on the next edge and a
reply streams at one word per fabric cycle. It and ``coreN_quiesce_ack`` are
the inputs that do not go straight into a flop. The acknowledge is registered
as well, but in the last cycle of a quiesce timeout the wrapper decides on the
acknowledge at the port, through a few gates into its request and expiry
registers, so that an acknowledge sampled in that cycle wins.

The fabric side keeps an in-packet bit that a core-domain reset does not clear.
After a core-domain reset it drops the rest of a packet that the reset cut, so
the decoder always restarts on a header. The core side learns of a fabric reset
through a synchronizer, and the decoder then abandons a partial request.

The command unit decodes requests in the core domain, runs them against the
registers, descriptors, banks, headers, signatures and log, and builds one
reply for each request, in order. It handles one request at a time. The event
queue runs on the free-running clock, so that no event is missed while the
command unit's own clock is stopped. Test events go first, and each reset event
waits in a flag until a cycle without a test event.

The eight test outcome flags of version 2 sit beside the event queue on the
same free-running clock. A flag is set from the scheduler's TEST_PASS or
TEST_FAIL event in the cycle in which the scheduler raises it, ahead of the
queue. A full queue or a stalled fabric therefore never hides an outcome. The
outcome clear of CONTROL[3] is a strobe registered like the log and
events-lost clears, and it acts one cycle after the CONTROL word is taken. A
set in the cycle of the clear wins over the clear. The flags are reset with the
core domain and keep their value through a fabric-domain reset alone.

Clocks, resets and modes
========================

``clk_core`` clocks everything but the fabric side of the two FIFOs. The only
crossings are the two FIFOs and the resets.

Each domain has an active-low reset (``rst_core_n``, ``rst_fabric_n``) that is
asserted asynchronously and released through a two-flop synchronizer
(``ist_core_reset`` for the core domain and the isolation reset,
``ist_reset_sync`` for the fabric domain). In test mode the synchronizer's
output is replaced by the port's reset through a mux after the synchronizer, so
shifting a chain never resets a domain. What a reset of one domain alone does,
and what the other domain sees, is specified in the *Pitlochry-IST Interface*,
section Resets of one domain.

Behind the synchronizer, ``ist_core_reset`` makes ``core_macro_rst_n``, a copy
of the core reset that falls at the first clk_core edge after ``rst_core_n``
falls and rises one cycle after the synchronized reset. Every core-domain
register whose output can reach a pin of the twelve macros, through logic and
through other registers, clears from the copy: the packet port's core side,
the command unit, scheduler, fetch, checker and the channel units' state. The
flops that drive the macro pins take it as a synchronous clear, with the clock
gates in front of them held open while it is low; all others take it at their
asynchronous clear pins. None of these registers therefore changes between
clk_core edges. A reset asserted straight through the synchronizer could reach
a capture register inside its setup and hold window at a write edge, so that
the write request was taken with part of the previous row or data, and a load,
header or signature write landed on another stored word. With the copy, every
path from the reset to a macro pin starts at a clock edge and is timed like any
other, so a core-domain reset asserted at any moment leaves every stored word
as it was. A write whose request was taken up to the edge at which the copy
falls completes, as a whole word to its own address, at the next edge. The
synchronized reset ``core_rst_n`` itself clears only the registers behind the
core's ports that must clear at once: ``chN_clock_enable``, the phase-shifter
register behind ``chN_chain_in``, and port registers for
``coreN_quiesce_req`` and ``chN_scan_enable``. These take the same next values
as the wrapper's state registers, which the rest of the block reads. The
isolation reset has the same copy: the wrapper's isolation and acknowledge
registers take it, and the isolation port register behind ``coreN_isolate``
and ``coreN_safe_state`` takes the synchronized isolation reset. While
``core_rst_n`` is low, the wrapper's isolation register and the isolation port
register take their own value again at every edge. A core-domain reset asserted
at any moment therefore leaves ``coreN_isolate`` and ``coreN_safe_state`` as
they were, whether the copy falls at the first edge of the reset or the second,
although the state registers behind the isolation's next value still change at
that edge. The isolation register thus samples the synchronized reset at its
data pin, as the copy does. In test mode
both copies follow their ports, as the synchronized resets do. The core domain
leaves its reset at the third clk_core edge after ``rst_core_n`` rises. The
check ``make reset-cone`` traces the synthesized netlist from the write pins of
the twelve macros and fails on any register in that fan-in that a reset can
change between edges. It names the four isolation registers as samplers of the
synchronized reset, and fails wherever that reset reaches the fan-in by another
path, such as a clock gate's enable.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core
     - clk_fabric
     - Case analysis
   * - func
     - 8.333 ns (7.5 ns)
     - 10.0 ns
     - test_mode 0, scan_enable 0
   * - shift
     - 40 ns
     - 40 ns
     - test_mode 1, scan_enable free
   * - capture
     - 8.333 ns (7.5 ns)
     - 10.0 ns
     - test_mode 1, scan_enable 0

The periods in parentheses are those of the 133 MHz grade (section Speed
grades). Shift leaves ``scan_enable`` free, so that its tree to the scan
enables of every flop and clock gate is timed against its 16 ns input delay,
while the shift paths themselves are timed as they run with it high. Every mode is timed with 250 ps setup and 50 ps hold uncertainty and with 5%
early and late derates. Setup is checked at slow_1p08V_125C, and hold at both
slow_1p08V_125C and fast_1p32V_m40C. The SRAMs' fast view is characterised at
1.32 V and -55 C and stands in for the fast corner.

Synthesis reads constraints of its own, in which the reset ports and
``test_mode`` are timed to their clocks. With the reset ports untimed, as
layout and sign-off treat them, synthesis kept every register enable behind the
test-mode reset bypass as a multiplexer and inferred no clock gate at all
(run 002, *Clock gates inferred behind the reset bypass*).

Speed grades
============

Release 2.0 has one netlist and one layout, which is sold as a 120 MHz part and
as a 133 MHz part. The grades differ only in the clk_core period of the func
and capture modes (8.333 ns and 7.5 ns) and in the bound on the crossings and
the asynchronous resets (8.0 ns and 7.0 ns), the clk_core period less a margin
of 0.333 ns and 0.5 ns. Every other constraint has one value in both. The port
budgets are absolute times, because the cores and the fabric are no faster in
the 133 MHz part. The test ports keep 40% of the 120 MHz period (3.333 ns),
which is 44% of 7.5 ns. A share of each grade's own period would have put
3.0 ns on them at 133 MHz, a third difference between the grades. The fabric
clock, the shift clock, the uncertainties and the derates are the same too.

``constraints/grade.sdc`` derives both periods and bounds in one place. Each
mode's constraints read the grade from the variable ``GRADE`` (120 or 133),
which sign-off sets for each configuration, and synthesis and layout build
the one netlist and layout at the 133 MHz grade's 7.5 ns. The bench, the
power runs and every figure of sign-off are given for each grade at its own
period, so that the 133 MHz grade's power comes from a bench at 7.5 ns.

Nothing of the function changes with the grade. Every latency is counted in
clk_core cycles, so the ring generator's one-cycle update and the isolation
within three cycles of the acknowledge hold at both periods, and the testbench
passes unchanged at both.

Scan and clock gating
=====================

Scan uses the kit's scan flops (``sg13g2_sdfrbp``). They are swapped in by a
script after the floorplan and stitched by location after the first global
placement into 16 chains, 15 on ``clk_core`` and chain 15 on ``clk_fabric``,
balanced within each domain. No chain ends on the first stage of a
synchronizer. The chain description is a hand-off view. Chain 15 (703 flops on
``clk_fabric``) sets the shift length, and the clk_core chains are shorter.

Clock gates are ``sg13g2_slgcp_1`` cells, with the test enable on
``scan_enable``. The RTL instantiates 40 of them in ``ist_clock_gate``. The
root gates are one for each channel unit and each wrapper control, each macro,
the fetch unit, the checker, the command unit, the scheduler, the descriptor
table and the storage of each FIFO. A root gate's clock arrives early, so its
enable comes from a flop and is computed one cycle ahead. Behind its root gate
each channel unit has three stage gates (shift, response sample and MISR
update), and the fetch unit one for its prefetch FIFO, each opened by the flop
of its own pulse, so that a stage's clock tree runs at the shift rate. Synthesis
infers gates for the other register enables (1,550 at 12 descriptors, run 012),
and the scan swap moves their test enables onto ``scan_enable`` too.

``scan_enable`` reaches the 9,876 flops and 1,758 gates (the 166 copies of
section Clocking included) through a buffer tree that a script builds after
global placement. The tree groups the pins in eights by place, level by level,
so it has five levels and 1,664 buffers in release 2.0 (1,640 in release 1.1,
run 014), and later repairs may size its cells but not add to it.

At least 90% of the flops must be behind a gate. Run 012 has 97.3% at 12
descriptors, but the power targets are the binding ones (see the idle power
budget, and run 008 for quarter rate).

Spare cells
===========

The layout carries spare cells, so that a later change can be made in metal
alone. They stand in groups on a regular grid over the standard-cell area, and
each group holds what a small fix usually needs: a register, a gated clock for
it, a multiplexer and the common two-level gates.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 30 40

   * - Cells
     - Kit cell
     - Inputs
   * - 2 scan flops
     - ``sg13g2_sdfrbpq_1``
     - D, SCD and SCE low, RESET_B high, CLK from the group's gate
   * - 1 clock gate
     - ``sg13g2_slgcp_1``
     - CLK from the gate of the nearest unit that stands still in idle,
       GATE high, SCE low
   * - 2:1 mux, NAND2, NOR2, AOI21, OAI21
     - ``mux2_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``
     - low
   * - 2 inverters, 1 buffer
     - ``inv_1``, ``buf_1``
     - low
   * - 3 low ties, 1 high tie
     - ``tielo``, ``tiehi``
     - none

A group takes 255.8 um2 in two rows, with its outputs open. The number of
groups is 1% of the standard-cell area after global placement divided by the
group's area, 40 for this netlist. The grid is the one near the core's aspect
ratio whose usable tiles come nearest that number, 9 by 7 here, and a tile
whose centre lies under a macro or within 20 um of a halo takes its group at
the nearest free point or has none. The clearance keeps the groups out of the
38 um between the halos of facing banks, where the placement is full and the
legalizer had moved groups up to 360 um away. The layout has 42 groups, 630
cells and 10,745 um2, 1.04% of the cell area (record 019). The spares are placed
after global placement and before the clock tree (``flow/spares.tcl``), and
the flow writes their list, one line a cell with its group, name, kit cell and
place, which is a hand-off view.

Each tie cell drives at most eight pins, the kit's fanout limit, so a group has
four. The logic spares and the ties are marked against repair, because the
design repair took out 22 of the 42 high ties on the placed design. The flops
and the gate stay free, since the clock tree must connect them. The spare flops
are not on a chain.

The group's clock gate has its functional enable tied high. With the enable
tied low, as first planned, timing analysis carries the constant through the
gate, so the 84 spare flops count as unclocked registers in the constraints
check of every mode. Tied high, the gate passes the clock, and the flops are
clocked and timed. The gate takes its clock from the gated clock of the nearest
unit that stands still in idle (a channel unit, the fetch unit, the checker or
the command unit, by the middle of that unit's flops), and the tree builder
gives it a leaf of that branch. Hung on the free-running clk_core instead, the
open gates and the trunk out to them took the idle power from 11.1% to 14.5% of
full load (record 019). The flops' D inputs are low, so only their clock pins
toggle, and only while their unit runs. The gating-share, utilization,
cell-breakdown, chain and scan-shift checks count spares apart.

Release 2.1
===========

Release 2.1 makes version 3 in metal alone. Version 3 adds STATUS[59:56], one
sticky bit per core that a WAKE_ABORT or QUIESCE_TIMEOUT event of that core
sets, with the set, clear and reset rules of the outcome flags (*Pitlochry-IST
Interface*, section Abandoned tests), and ID[15:8] reads 3. In the RTL this is
four flops in the command unit beside ``outcome``, and the patches in ``eco/``
give the RTL, model, bench and case files of version 3 on a copy of release
2.0's sources. The layout is release 2.0's routed database with spare cells
wired in by ``eco/abandoned.tcl``. Every cell of release 2.0 keeps its master,
name and place, fill included, and the pins, outline and ports stay. Only
connections and the wiring of Metal1 to Metal5 and their vias change, so
TopMetal1, TopMetal2 and their vias, which carry the grid, come out as they
were. The script finds every register, net and spare group by query, and stops
rather than add a cell.

Where the new bits enter
------------------------

Synthesis removed the constant zeros of STATUS[63:56], but the output word
flops ``u_command.out_data[59:56]`` and ``out_data[8]`` are in the netlist,
because other reply words drive those bits. STATUS[55:48] enter at the same
flops: each outcome flag meets a STATUS select in an AND-OR cell ahead of
``out_data[48 + k]``. So the new bits enter at the stage of bits 55:48, one
mux2 each, and no stage flop is missing. The STATUS select is the net that
pairs with an outcome flag's Q in those AND-OR cells, with its buffered copies.
A mux2 on that select gives D | (select & flag) only where the select and the
bit's old next value are never high together. ``eco/read_select.py`` shows
this for bits 59:56 on the start netlist with a satisfiability check of the two
cones, and shows the opposite for bit 48 as a control, and the change stops if
either result differs. ID bit 8 takes the select with which bit 9 reads its
constant 1 (the lone OR term of bit 9's next value), through a NOR and an
inverter.

Function in spare cells
-----------------------

Each flag N takes ``D = set_N | (flag_N & ~clear)``, with ``set_N`` the valid
event of code 3 or 4 on core N and ``clear`` the outcome clear flop of version
2. The event decode is

``abandon = valid & ~c3 & (~c2 & c1 & c0 | c2 & ~c1 & ~c0)``

on the scheduler's event registers, which a nand2 and a nor2 (first term), an
a21oi with A2 high and a mux2 with A0 low (second term), a nor2 of the inverted
valid and c3, and an o21ai build inverted, as ``abandon_n``. A spare input that
the function leaves out stays on its low tie. The decode's output feeds three
far groups, so the group's buffer drives the first flop group and the gates'
enable, and its inverter pair the second flop group.

Each flop group makes its own core half and its two next values. The half is a
nor2 of ``abandon_n`` with core bit 1 in the first group (cores 0 and 1) and
with core bit 1 inverted in the second (cores 2 and 3), taken from the inverter
that release 2.0 already has on that bit. The group's first flop holds the even
core and its second flop the odd one. The first flop's next value is an o21ai
of the clear, the inverted flag and the inverted set, a nand2 of the half and
core bit 0 inverted. The second flop's is an a21oi of the flag, the inverted
clear and the set, a mux2 with A0 low of the half and core bit 0, followed by
an inverter, because a group has one o21ai and one a21oi. Both core bit 0
polarities also come from release 2.0's own copies. The active-high clear for
the o21ai comes from the first flop group's buffer, which takes over the
outcome clear's scan load, since the clear's own net has eight loads, the kit's
fanout limit. Every net that the change loads stays within that limit, and the
change stops on any new slew, load or fanout miss.

.. list-table:: Spare groups that the change uses (record 021)
   :header-rows: 1
   :widths: 10 16 18 56

   * - Group
     - Centre (um)
     - Distance
     - Cells used
   * - 30
     - (1070, 1290)
     - 99 um from the flags
     - 2 flops, gate, flags 0 and 1, core half 0 and 1, clear buffer
   * - 37
     - (1065, 1523)
     - 215 um from the flags
     - 2 flops, gate, flags 2 and 3, core half 2 and 3, scan enable buffer
   * - 25
     - (1064, 1061)
     - 287 um from the flags, beside the event registers
     - event decode and its drivers (8 cells)
   * - 22
     - (1067, 826)
     - 174 um from the event registers, 513 um from the flags
     - nor2 of the inverted valid and c3
   * - 38
     - (1303, 1526)
     - 241 um from the flags
     - nand2 of the gates' enable
   * - 31
     - (1772, 1357)
     - 107 um from bits 59:56
     - mux2 of bit 56, NOR and inverter of ID bit 8
   * - 32, 40, 41
     - (2062, 1294), (1772, 1527), (2000, 1527)
     - 206, 179 and 191 um from bits 59:56
     - mux2 of bits 57, 58 and 59

The version 2 flags lie at (1171, 1332) in the north half of the spine, and
the output word bits 59:56 at (1863, 1384), 700 um east, at the command unit's
reply end in the north strip. The event decode belongs beside the scheduler's
event registers, which span (1029 to 1114, 677 to 1198) further south in the
spine. So the change has three clusters. Within 400 um of the flags stand
groups 30, 37, 38, 25 and 36 (380 um), and within 470 um also 39 (421 um).
Within 400 um of bits 59:56 stand 31, 40, 41, 32, 39 (370 um) and 26
(372 um). Within 400 um of the event registers' middle (1060, 1000) stand 25
and 22. Distances are straight lines between group centres and the middle of
what a group serves. The count below is made by cell type, because four groups
hold only four of each two-input gate and one mux2 each, and the change needs
seven mux2.

.. list-table:: Cells by type, against the groups within reach
   :header-rows: 1
   :widths: 22 12 12 54

   * - Kit cell
     - Used
     - Within 400 um
     - Use
   * - ``sdfrbpq_1``
     - 4
     - 24
     - the flags
   * - ``slgcp_1``
     - 2
     - 12
     - their gates
   * - ``mux2_1``
     - 7
     - 12
     - 4 read bits, second term, 2 sets
   * - ``nand2_1``
     - 4
     - 12
     - first term, 2 inverted sets, enable
   * - ``nor2_1``
     - 5
     - 12
     - first term, valid with c3, 2 core halves, ID bit 8
   * - ``a21oi_1``
     - 3
     - 12
     - second term, 2 next values
   * - ``o21ai_1``
     - 3
     - 12
     - decode, 2 next values
   * - ``inv_1``
     - 7
     - 24
     - decode driver pair, 2 inverted flags, 2 next values, ID bit 8
   * - ``buf_1``
     - 3
     - 12
     - decode driver, clear copy, scan enable leaf

The twelve groups within reach of the three clusters hold the counts in the
table. The change uses 38 spare cells in nine groups. Groups 36, 39 and 26 and
the unused cells of groups 31, 32, 38, 40 and 41 stay free, so the delay cells
of more than two groups remain for hold.

Clocking, reset and scan
------------------------

The new flops must be clocked on every edge at which a set or the clear can
happen. The version 2 flags hang on two inferred gates on the clk_core leaf
``clknet_leaf_62_clk_core``, whose shared enable has +3.23 ns of setup at
7.5 ns, enough to widen it. But the new flops stand in two groups 230 um apart
and up to 215 um from those gates, and hung on them the placement estimate
gives the eight flags 0.20 to 0.30 ns of clock slew at the typical corner,
against 0.08 ns today and the 150 ps limit. One spare gate for all four flops
gives 0.26 ns. So each flop group's own spare gate clocks its two flops, with
the event or the clear (a nand2 of the inverted decode and the inverted clear)
as enable. The first group's gate takes leaf 62, the leaf of the version 2
gates, and the second group's gate the clk_core leaf within 250 um whose clock
arrives nearest leaf 62's at the slow corner (leaf 36, 2.12 ns against
2.27 ns), which keeps the scan hops between the two groups and the flags free
of skew. Both leaves must hang on clk_core through buffers alone, with no gate
between, or the change stops. Each flop's reset comes from the nearest net of
the version 2 flags' core reset tree that can take it. The scan_enable tree's
leaves are packed in eights, so the new flops' and gates' scan enables have a
leaf of their own: a spare buffer takes over the scan enable pin of the
version 2 flag nearest it and drives that pin and the six new ones.

The four flops join the version 2 flags' chain as one piece between two
neighbouring flops where that adds the least wire, so chain 8 goes from 611 to
615 flops, still below the 703 of the clk_fabric chain that sets the shift
length, and the chain description is written again.

Routing and timing
------------------

Only the nets whose pins changed lose their wires. The global router runs
incrementally and the detailed router routes them on Metal2 to Metal5. Timing
is not repaired. The script times the result on an extraction made as
sign-off's is (the flow's nominal rules, 12% more capacitance at the slow
corner and 12% less at the fast one). The four read muxes go to the bits in
the order that makes the flags' nets shortest, since those nets cross 700 um
from drive-1 flops (0.241 pF on the longest at the slow corner, against the
flop's limit of 0.3 pF). On a scratch copy of the database, the fourth
mapping met setup at 7.5 ns with +0.288 ns on its worst new path (into
``out_data[59]``) and hold at the fast corner with +0.140 ns (a scan hop into
the first new flop), with the worst slacks of the whole block at +0.245 ns
setup and +0.052 ns hold (release 2.0: +0.275 ns and +0.053 ns). Spare buffers and inverters of the free groups are the only repair,
and an antenna fault would be fixed by a layer jump, since no diode can be
added.

Release 3.2
===========

Release 3.2 is release 3.1 with isolation held from the moment a core-domain
reset is asserted (section Clocks, resets and modes), laid out again with the
same floorplan and fill. Two settings of the layout change. The layout's
constraints time the hold of ``scan_enable`` launched on one clock into the
registers of the other, which the shift mode times, and the ECO on the routed
database pads hold ends to 0.10 ns in place of 0.08 ns, because the fill slows
a capture clock by up to 0.087 ns in the hold bound. Its scan-inserted cell
area is 971,617 um2, 56.0% of the free area, and its ECO adds 451 cells. Its
record is 030.

Release 3.1
===========

Release 3.1 is release 3.0 with the core-domain reset mended (section Clocks,
resets and modes), laid out again with the same floorplan, flow, settings and
fill. Its scan-inserted cell area is 972,259 um2, 56.0% of the free area, and
its ECO adds 183 cells. Its record is 029.

Release 3.0
===========

Release 3.0 is version 3 with the repairs that its record 028 lists, built from
the RTL as release 2.0 was: one netlist and one layout at 7.5 ns, with release
2.0's floorplan, flow and settings, and release 2.2's fill drawn on the final
database. The changes to the layout's scripts are few. Synthesis runs at high
effort and keeps the best of eight draws, because the repairs took the
scan-inserted area to 56.6% at the default effort, and the ECO on the routed
database pads hold ends to 0.08 ns in place of 0.05 ns, because the fill,
which sign-off does not see, slows a capture clock by up to 0.064 ns in the
hold bound. ``scan_enable`` is timed in the shift mode. Releases 2.0 to 2.2,
whose layout was of version 2, no longer build from these sources, and their
scripts stay in ``eco/`` for commit 344926a.

Release 2.2
===========

Release 2.1 has no fill, so its GDS falls below the kit's minimum densities and
is no tapeout view. Release 2.2 is release 2.1's routed database with fill
drawn by the block itself and signed off with the kit's density rules at both
grades (``ist_top_fill`` at 120 MHz and ``ist_top_fill_133`` at 133 MHz).
Function, netlist, cells, placement, wiring, pins and the grid stay as they
are, and releases 2.0 and 2.1 stay the base that ``make signoff`` rebuilds and
signs off as before.

Where the fill goes
-------------------

Sign-off times the database after extracting it afresh. On a small case (a
180 um Metal3 net with 5 x 2 um fill squares above and below it, record 022)
that extraction gave the net 14.07 fF with no fill and the same 14.07 fF with
the squares as fill of the database, but 26.19 fF with them as grounded metal
0.42 um away and 15.80 fF at 1.5 um. It ignores fill that the database holds,
so the fill is drawn into the GDS alone and the database is saved unchanged.
The project then times the fill itself (section Timing with fill).

The fill stage (``flow/fill_query.tcl`` and ``flow/fill.py``) works on any
routed database of the block. The query finds the die, rows, macros and their
halos, the clock nets, the bank read nets (macro DOUT to capture register) and
the supply taps and edge straps, and the fill script draws floating shapes on
the kit's filler datatypes in the design's top cell. No cell is added, removed
or swapped.

* Activ and GatPoly fill go only where there is no cell and no macro, which is
  the macro halos and the area outside the rows. The halos get a denser legal
  pattern, two columns of squares at the rule's minimum spacing.
* Metal1 to Metal5 fill keeps 1.5 um from every drawn shape, and comes closer
  (0.45 um) only where a density figure needs it and the timing with fill
  allows it. The clock nets, the bank read nets and the nets of the tightest
  setup paths always keep 1.5 um.
* Over the SRAMs, which carry their own Metal1 to Metal4, only Metal5,
  TopMetal1 and TopMetal2 are filled, between the grid's stripes. TopMetal
  fill stays off the supply taps and the edge straps.
* A strip of about 2 um along the outline stays free of all fill, so that the
  chip's own shapes can abut the block.

The kit's keep-out markers go over the block, so that the chip's fill leaves
the signed-off block as it is: NoMetFiller over the outline, and the Activ and
GatPoly no-fill datatypes in tiles of at most 400 x 400 um with about 1 um
between them, because the kit's rule GFil.i allows no larger GatPoly no-fill
shape.

Densities
---------

The targets are the kit's density rules inside the block: Activ 35 to 55%,
GatPoly at least 15%, Metal1 to Metal5 35 to 60% and TopMetal1 and TopMetal2
25 to 70% globally, and every 800 x 800 um window of the deck within its
bounds (Activ 25 to 65%, Metal1 to Metal5 25 to 75%). The deck steps its
windows by 400 um from the block's own origin, but the chip's windows fall at
any offset, and a sparse band between two of the deck's windows can pass in
the block and fail in the chip. So ``scripts/density.py`` also steps every
layer's windows by 100 um and holds each to at least 27%, which keeps a window
between two steps above 25%, and to at most the deck's maximum.

Global Activ is the hard figure. The SRAMs, the logic cells and the filler
cells' taps give about a third of the die, just under the 35% that the rule
needs, and a 10 um halo holds only one column of the kit generator's 3.4 um
squares. Two columns at the rule's minimum spacing fill about 60% of a halo
ring. Records 022 and 023 give each layer's figure before and after fill.

Metal2 and Metal3 are the other hard figures. The SRAMs cover 42.3% of the
die with their own Metal2 and Metal3 at 37.8% and 41.2%, so the logic area
must reach about 33% and 30.5%. Between release 2.1's wires and pin stubs the
free area comes in pieces 1 to 5 um wide, which a fixed square on a fixed
lattice fits only by chance: fixed tiles at both gaps reached 29.75% and
32.51% (record 023). So the closer pass of these two layers draws the free
area itself. The free region at the gap is opened by 0.5 um, which removes
everything under 1 um wide (MxFil.a1), cut by a lattice of 0.45 um cuts at a
5.45 um pitch, which keeps every piece within 5 um (MxFil.a2), and opened
again. Diagonal necks under 1 um are cut, and a piece that would still break
a filler rule is dropped. The pieces are written as the polygons they are,
holes included, since a piece may surround a via landing or a short stub.
For example, an L-shaped corridor 3 um wide gets one L-shaped piece 0.45 um
from its walls. The stage also bounds its own densities to 75% in every
800 um window and 60% globally. Metal2 then reaches 35.64% and Metal3 36.64%
(record 026).

Timing with fill
----------------

Floating fill adds capacitance that lies between none and that of grounded
metal in the same place, so the project's check (``scripts/fill_timing.py``)
extracts the layout twice with sign-off's rules and corner scaling, once
without fill and once with every metal fill shape as a shape of the ground
net, and times both grades in every mode.

* Setup is judged at the slow corner with the grounded fill, which bounds it
  from above.
* Grounded fill slows the data too, so it is no bound for hold. Hold is judged
  on the slack with no fill less the rise in the capture clock's arrival that
  the grounded fill gives at each endpoint, with the data and the launch clock
  taken with no fill. A capture clock that arrives earlier with fill counts as
  unchanged. Hold with no fill is given beside it.
* The bank reads, which rely on the macro clock's early offset, and the clock
  slew at the typical corner are given before and after, with the capacitance
  that the fill adds per net.

Power is measured again on the grounded-fill parasitics. The grid does not
change and the fill floats, so the IR drop scales with the power, and the
figure at the filled power is release 2.1's sign-off drop scaled by the power
ratio (an estimate).

Where the fill costs a path too much, the fix is in the fill, never in release
2.1's cells or wiring. The fill stage times release 2.1's layout without fill
at the 133 MHz grade's slow corner in every mode, and the nets of every setup
path under 0.45 ns keep 1.5 um from the closer pass's fill, as the clock nets
do. The bound is the aim of +0.10 ns plus the largest loss that the closer
fill gave any path under 0.8 ns (0.322 ns, record 026). It covers 219 nets,
and takes the 133 MHz grade's setup slack with grounded fill from +0.078 to
+0.112 ns.

Sign-off of the filled view
---------------------------

Each filled configuration keeps netlist, placement, base layers, pins, pin
order, outline, ports and the wiring of every layer frozen against release
2.1's database, since the fill is in the GDS alone. The layer comparison
(``scripts/gds_layers.py --fill``) finds only the filler datatypes and the
keep-out markers added to release 2.1's GDS. DRC with the main and density
decks, LVS with the fill, antennas and every other check run on the filled
GDS of both grades, and ``make fill-drc-extra`` runs the kit's 39 decks on it.
The kit's MxFil.c is a separation check and passes fill that overlaps drawn
metal, so ``make fill-gaps`` checks every fill shape as drawn against the
drawn metal of its layer, the macro views, the edge strip and the wiring that
keeps 1.5 um.

Floorplan and clocking
======================

The floorplan follows the stream. Pattern words leave a bank through the
capture register under its pins, pass the pair select and the spine select
into the prefetch FIFO, and go out on the broadcast bus to the input register
of each channel unit. Each unit drives its core's pins, so it sits at the edge
that faces that core. The banks take the middle of the block, where every unit
is about equally far away, and the units, the scheduler, the command unit and
the packet port share the strips around them.

.. figure:: placement_units.png
   :alt: Final placement coloured by unit, with the SRAM macros in dark grey

   Final placement by unit. Registers keep their unit's name through
   synthesis, and each gate takes the unit of most of the named cells on its
   nets. Clock tree cells stay grey. The picture is drawn from the final DEF
   by ``make placement-units``.

Macros
------

The macros block Metal1 to Metal4, so no signal crosses them on those layers,
and Metal5 over them is shared with the power grid. Every macro has its signal
pins on one long edge, so each is turned to face the logic it serves.

The banks stand in two columns of two facing pairs each. In a pair the upper
macro is placed R0 and the lower one MX, so their pin edges face each other
across a channel of 60 um, which comes to 58.14 um once the macros snap to the
rows. Inside the two 10 um halos that leaves about 38 um of rows for the
capture and write registers, the pair select and the hold delay
cells for the SRAM inputs (the kit's fast view asks for about 0.4 ns of hold on
A_DIN). The header and signature macros close the columns at the south, facing
the scheduler and checker, and the two log macros close them at the north,
beside the spine and facing the command unit. Every macro has a 10 um halo.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - ``u_bank0`` to ``u_bank3``
     - west column, pairs 0-1 and 2-3
     - upper R0, lower MX
     - the pair channel
   * - ``u_bank4`` to ``u_bank7``
     - east column, pairs 4-5 and 6-7
     - upper R0, lower MX
     - the pair channel
   * - ``u_header``, ``u_signature``
     - south end of the west and east columns
     - R0
     - south
   * - ``u_log_low``, ``u_log_high``
     - north end of the columns, beside the spine
     - MX
     - north

A column holds, from the south, a 256-word macro, two pairs and a log macro,
with two halos between neighbours. That is
118.78 + 20 + 442.68 + 20 + 442.68 + 20 + 118.78 = 1,182.92 um, where a pair is
2 x 191.34 + 60 = 442.68 um. The macro sizes are in the section Budgets.

Outline
-------

The core holds the scan-inserted cells at 56% of the area that the macros and
their halos leave free. After the scan swap at 12 descriptors the cells take
A = 0.972 mm², and the macros with their halos take 1.7046 mm², so the core
needs 1.7046 + 0.972 / 0.56 = 3.4404 mm². We took 4,400 sites by 431 rows,
2,112.00 x 1,629.18 um or 3.4408 mm², which puts the cells at 55.99% of the
free area. The outline is fixed since, so that every release is a drop-in for
the SoC floorplan, and the scan-inserted cells may take at most 56.0% of the
free area of 1.7362 mm², or 0.9723 mm². Release 2.0's netlist, synthesized at
7.5 ns with version 2, takes 0.9710 mm² (55.9%, record 018), and the spare
cells are counted apart. The die adds 10.08 um at the west and east and 11.34 um at the north
and south for the pins and the supply taps, and is 2,132.16 x 1,651.86 um.

The shape comes from the traffic that must pass the macro columns. About 700
wires run between the north and south strips, and they can only pass beside
the columns or through the spine between them, because the macros block the
lower four metals. A first outline at an aspect ratio of 1.21, with a
170 um spine, overflowed global routing by 45,000 tracks, nearly all vertical
and in the spine. The outline is therefore as wide as the limit of 1.3 allows,
with an aspect ratio of 1.291. With equal side strips and a 230 um spine, the
spine carried up to 750 nets across a row of banks and the east strip at most
240, so the east strip was narrowed to 110 um, which still holds core 2's band
and its halo, and the spine is 276 um wide (run 010).

.. list-table::
   :header-rows: 1

   * - Strip
     - Size
     - Holds
   * - Spine
     - 276 um wide
     - the north-south wires, the fetch's write data to the banks, about a
       third of the descriptor table and the command unit's request words
   * - West
     - 157.04 um, 2,112.00 - 2 x 784.48 - 276 - 110
     - channel unit 0
   * - East
     - 110 um
     - channel unit 2
   * - South
     - 268.38 um below the header and signature macros, three fifths of the
       446.26 um that the columns leave, snapped to the rows
     - channel unit 3, the scheduler, the checker, the prefetch FIFO and the
       broadcast bus registers
   * - North
     - 179.84 um above the log macros
     - channel unit 1, the packet port and the command unit

The scheduler holds the descriptor table, the largest group of standard cells,
so the south strip is the deepest. The channel units, the packet port and the
bank wrappers' registers are kept in bands (inclusive regions) during global
placement, each unit along its own edge and each wrapper's registers in the
band under its macro's pins. The placer keeps every cell outside a band's
group out of the band, so each band is only 1.6 times as deep as its named
cells need (2.0 for core 0), and the rest of the core takes the unnamed logic. The bands are removed before the resizing step of
placement, so that the repair buffers and later the clock tree can go where
they are needed. The prefetch FIFO and the broadcast bus registers have no
band, and the placer puts them in the south-east corner of the south strip,
beside the signature macro. Every bus bit reaches the input registers of all
four channel units, which lie along their bands, so the bus is about as long
(about 5.4 mm a bit) wherever it starts. In the south-east corner it lies on
its way from core 3's band to core 2's band without taking room from the
scheduler, and it does not cross the spine. Regions at the foot of the spine
and between the bank rows split the scheduler or filled the spine, and global
routing then ended 1,952 and 2,700 tracks over (run 015). The placer spreads
the cells to 58% at most, because at 62% it packed the scheduler's half of the
spine beyond what global routing could carry. The command unit
spreads from the north strip down the top of the spine, and the descriptor
table from the south strip up the spine. The final cells, without fill, take
59.7% of the free area (run 016).

Pins
----

Each channel unit lies in a strip along its own core's edge, and its pins lie
on that edge. The packet port and the command unit share the north strip with
core 1's unit, and the packet pins lie east of the spine. The clock, reset,
tick and test pins of the core domain lie on the south edge east of core 3's
pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - core 0 channels and wrapper
     - 263
   * - North
     - core 1 channels and wrapper, ``pkt_*``, ``clk_fabric``, ``rst_fabric_n``
     - 399
   * - East
     - core 2 channels and wrapper
     - 263
   * - South
     - core 3 channels and wrapper, ``timebase_tick``, ``clk_core``,
       ``rst_core_n``, ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``
     - 300

A core's 263 pins are 128 scan-in and 128 scan-out channels, the scan and clock
enables, and five wrapper signals. Channel pins follow the core's chain order
along the edge, with ``chN_chain_in[k]`` beside ``chN_chain_out[k]``. The west
and east groups span the middle 70% of their edges and are about 4.4 um apart
on Metal3. Core 1's group spans 43% of the north edge and is about 3.5 um
apart on Metal2, more than seven Metal2 tracks. The exact order and the
spans are given in the *Pitlochry-IST Integration Notes*, section Outline and
pins.

Clocking
--------

``clk_core`` enters at the south and ``clk_fabric`` at the north. Each tree
runs from its port to the root gates, through the stage gates and the inferred
gates, to the flops. The tree is built of buffers only, each driving at most 8
pins, the kit's fanout limit, and its leaves aim at 150 ps of slew at the slow
corner. Behind an inferred gate one buffer drives the gate's four to five flops,
so the tree has about one cell for each inferred gate plus the levels above
them. Each root gate stands beside the flops that compute its enable. Every
macro clock hangs on its wrapper's gate ahead of the buffers that lead to the
capture registers, so the macro is clocked early, which the SRAM read path
gains (section SRAM read).

Synthesis gives each register enable one gate, and some enables reach flops
far apart, such as one field of every descriptor. In release 1.1 the tree then
drove such flops from one leaf across up to a millimetre, and 67 register
clock pins more than 400 um from their driver needed a buffer of their own
after the tree, because sign-off's extraction gave those wires up to 190 ps of
slew at typical. Release 2.0 removes the cause before the tree. After global
placement, every inferred gate whose flops span more than 300 um (width plus
height of their box) is copied, and its flops are split by location into
groups of at most that span, each behind its own copy on the same clock,
enable and test enable (``flow/gate_copies.tcl``). The copies are made before
the scan_enable tree, which then takes their test enables like any other. The
tree builder's leaf clusters are also held to 200 um. Only gates that synthesis
inferred are copied, never a root or SRAM gate, so a macro and its capture
registers stay behind one gate. Record 019 has 86 gates with 166 copies and no
far pin left, where release 1.1 had 67. The check for far pins stays after the
tree and would still buffer any that were left.

The tree and the timing repairs after it estimate wires from the same
extraction rules as the final extraction, and hold is repaired to 0.05 ns above
zero on top of the constraints' 0.05 ns uncertainty and 5% derates (run 013).
The ECO then times the routed layout on sign-off's own extraction and repairs
hold to 0.05 ns there.
Skew comes mostly from inside the branches: the inferred gates' leaves differ by
up to 0.3 ns, and the capture registers behind each SRAM gate come last. In run
016 clk_core spans 1.98 to 2.58 ns at the slow corner, and the run's record
gives the latency and skew of every root branch. No divided clock crosses
the boundary. The core under test shifts on its own clock in the cycles in which
``chN_clock_enable`` is high, so throttling is only a change in the enable
pattern. The latency of the port registers is bounded by the port budgets
below.

Power grid
==========

The grid has Metal1 rails, Metal5 stripes over the macros crossing their Metal4
supply pins (VDD!, VDDARRAY! and VSS!), and TopMetal1 vertical and TopMetal2
horizontal stripes over the whole core. The block's supply pins are six
TopMetal2 taps per rail, three on the west edge and three on the east. A
TopMetal1 strap along each of those edges joins the taps to every TopMetal2
stripe. Signals route on Metal2 to Metal5 only, and Metal1 holds the cell pins.

Budgets
=======

Figures in this section that rest on the SRAM models or on the plan are
marked as estimates. Cell counts and areas come from the synthesis and layout
runs, each named by the number of its run record where a figure is quoted
(001 *First placement at full size*, 002 *Clock gates inferred behind the
reset bypass* and 003 *Descriptor count*).

Macro area and outline
----------------------

The macro sizes are read from the kit's LEF views. A 10 um halo adds
20(w + h) + 400 um² to a macro of w by h um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm²)
     - Halo (mm²)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 8
     - 1.2008
     - 0.1593
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 2
     - 0.1864
     - 0.0369
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 2
     - 0.0990
     - 0.0222
   * - Total
     -
     - 12
     - 1.4862
     - 0.2185

Macros and halos take 1.7046 mm². Utilization is the scan-inserted cell area
over the area that macros and halos leave free, and it is fixed at 56%. The
core area therefore follows from the scan-inserted cell area A, which is
measured on the netlist after the scan swap.

    core area = 1.7046 mm² + A / 0.56

The core is then made a whole number of sites (0.48 um) wide and of rows
(3.78 um) tall, at an aspect ratio of about 1.2, within the limit of 1.3. The
die adds about 10 um on each side for the pins and supply taps. Every 0.1 mm²
more of cell area adds 0.18 mm² of core.

At 16 descriptors, run 002 measured A = 1.062 mm², against the plan's estimate
of 0.82 mm². That gives a core of 3.60 mm², taken as 4,342 sites by 457 rows,
or 2,084.16 x 1,727.46 um. At 12 descriptors, run 003 measured 0.750 mm² of
cells before the scan swap, against 0.824 mm² at 16, and the outline at 12
descriptors is derived from its scan-inserted area in the same way.

The macros must fit in that outline. A column holds, from the south, a 256-word
macro, two pairs of 442.68 um each (two banks of 191.34 um and the 60 um
channel), and a log macro, with 20 um between the halos of neighbouring macros.
That is 118.78 + 20 + 442.68 + 20 + 442.68 + 20 + 118.78 = 1,182.92 um. Two
columns with their halos are 2 x 804.48 = 1,608.96 um wide. In the core of
run 002 this leaves 545 um of height for the north and south strips, and
475 um of width for the west strip, the spine and the east strip. Each pair
channel gives 40 um of rows between halos, or 31,379 um² per pair.

Flops and cells
---------------

Run 003 synthesized the design at four descriptor counts, with clock-gate
inference on.

.. list-table::
   :header-rows: 1

   * - Descriptors
     - Cells (buffers)
     - Flops
     - Gated flops
     - Cell area (mm²)
   * - 12
     - 34,598 (2,101)
     - 9,866
     - 97.4%
     - 0.750
   * - 16
     - 39,271 (2,417)
     - 10,612
     - 97.5%
     - 0.824
   * - 20
     - 43,797 (2,698)
     - 11,467
     - 97.7%
     - 0.906
   * - 24
     - 47,828 (3,001)
     - 12,213
     - 97.9%
     - 0.976

Each descriptor costs about 1,150 cells, most of them in its two 48-bit time
compares, its share of the selection tree and the read multiplexer. Twelve
descriptors come nearest the planned 31,000 instances, so ``IST_DESCRIPTORS``
is 12. The count is still 11.6% above the plan, before placement buffers, the
clock trees and the hold cells at the banks are added. The size is never
padded or cut to reach the plan. The plan's estimate was 9,000 flops.

The fabric chain holds the fabric side of the packet port, about 700 flops
(estimate). The 15 core-domain chains share the rest, about 610 flops each at
12 descriptors.

SRAM read
---------

The read path runs from the macro's clock pin through DOUT to the capture
register's D pin in one cycle. We read clock-to-DOUT from the kit's slow
Liberty view (slow_1p08V_125C) of each macro, at 0.19 ns of clock slew and
10 fF on DOUT, taking the larger of rise and fall. The setup of the capture
register is that of ``sg13g2_sdfrbp_1`` in the slow standard-cell Liberty view
(slow_1p08V_125C), 0.34 ns for a 0.08 ns data slew and a 0.1 ns clock slew.
The late derate adds 5% to the macro's delay.

.. list-table::
   :header-rows: 1

   * - Macro
     - Period
     - Uncertainty
     - Clock to DOUT
     - Derate
     - Setup
     - Left for wire and skew
   * - 512x64
     - 8.333
     - 0.25
     - 6.496
     - 0.325
     - 0.344
     - 0.919
   * - 512x64
     - 7.5
     - 0.25
     - 6.496
     - 0.325
     - 0.344
     - 0.086
   * - 256x64
     - 7.5
     - 0.25
     - 5.240
     - 0.262
     - 0.344
     - 1.404
   * - 256x32
     - 7.5
     - 0.25
     - 5.216
     - 0.261
     - 0.344
     - 1.429

All values are in ns. The banks leave 0.92 ns at 8.333 ns and 0.09 ns at
7.5 ns. At the corner of the Liberty
table (0.595 ns of clock slew and 64 fF) the bank's clock-to-DOUT is 6.725 ns
and only 0.68 ns is left, so the macro clock must have a sharp edge and DOUT
must drive only the capture register placed under the pins. The clock-to-DOUT
figures come from the SRAM models (estimate). At the first placement the worst
bank read reached its capture register with 0.700 ns of slack (run 001).

At 7.5 ns the 0.09 ns that the bank read leaves with ideal clocks does not
cover the wire and the skew, so the read relies on a planned clock offset. Each
macro's clock pin hangs on the output of its wrapper's gate, while its 64
capture registers sit behind the tree that the builder makes under that gate
for them, at a fanout of at most 8, two levels or more. So the macro is clocked
about 0.5 ns before its capture registers at the slow corner, and the read
gets that time. Only the early part of the offset counts, 0.95 of it, and the
common part of the two clock paths, down to the gate, is taken out of the
check by clock reconvergence pessimism removal, as sign-off does. The read at
7.5 ns then needs an offset of 0.14 ns to meet and 0.25 ns to keep +0.10 ns.
The clock check requires at least 0.30 ns at the slow corner for every macro.
The bank gate's enable is computed one cycle ahead by a flop beside the gate on
the parent branch. Only the flop that holds the gate open for the second edge
of a read sits behind the gate, as the 65th load.

The clock tree script builds the offset (``flow/post_cts.tcl`` moves the macro
pin onto the gate output once the tree stands), the clock report gives it for
every macro at both corners, and the bank read is judged after the tree, never
on ideal clocks. The paths into the macro (address, enable and write data) lose
the offset in setup, because they are launched by registers of the fetch unit
and captured at the macro's early edge, but they have several nanoseconds in
hand, and they gain it in hold, which eases the SRAM input hold times (0.3 to
0.4 ns at the fast corner and about 1 ns at the slow one). The read path out of
the macro loses the offset in hold, against a clock-to-DOUT of about 2.3 ns at
the fast corner. A macro and its capture registers always stay on one gate, so
the offset does not depend on the rest of the tree. A two-cycle read cannot
stand in: with ``bank = address[11:9]`` a pattern's 66 words come from one
bank, and a read every other cycle gives 64.5 words in a pattern's 129 cycles.
Record 019 gives the offsets and the bank read slack of the release 2.0 layout
at both corners.

Ports
-----

Every output comes straight from a flop and every input goes straight into one,
except ``pkt_out_ready``, and ``coreN_quiesce_ack``, which also reaches the
wrapper's request and expiry registers through a few gates. The external delay
of each group is given against its clock. The internal share is the period less
the external delay and the setup uncertainty. For an output it must hold the
clock latency, clock-to-Q (about 0.45 ns for ``sg13g2_sdfrbp_1`` at the slow
corner) and the buffer and wire to the pin. For an input it must hold the wire
to the flop and the flop's setup, less the clock latency.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - External delay (ns)
     - Internal share at 8.333 ns
     - Internal share at 7.5 ns
   * - ``chN_*``
     - clk_core
     - 4.5
     - 3.583
     - 2.75
   * - ``coreN_*``
     - clk_core
     - 3.7
     - 4.383
     - 3.55
   * - ``pkt_*``
     - clk_fabric
     - 4.5
     - 5.25 (10 ns)
     - 5.25 (10 ns)
   * - ``timebase_tick``
     - clk_core
     - 3.0
     - 5.083
     - 4.25
   * - test ports, func and capture
     - clk_core
     - 40% (3.333)
     - 4.75
     - 3.917
   * - every port, shift
     - both
     - 40% (16)
     - 23.75 (40 ns)
     - 23.75 (40 ns)

The external delays are the same in both grades (section Speed grades), so the
133 MHz part takes the 0.833 ns from the internal shares. The channel outputs
are the tightest group, with 2.75 ns at 7.5 ns. Clock latency helps the inputs and
costs the outputs by the same amount, so the port registers of a channel unit
sit at the edge with a short and matched latency. ``pkt_out_ready`` drives the
load enable of 65 flops and needs a small buffer tree within its 5.25 ns.

Idle power
----------

The plan's estimate is 0.03 pJ per clocked flop per cycle and about 81 pJ per
cycle at full load (estimate). Idle at 15% of full load is then 12.2 pJ per
cycle. If we leave 4.7 pJ of that for the clock trunk up to the root gates,
the gates themselves and leakage, 7.5 pJ remains, which is 250 free-running
flops. Run 003 has 97.4% of its 9,866 flops behind a gate, which leaves about
250 to 260 running free, right at this budget. The idle target, not the 90%
gating target, therefore sets the design. The flops that must run free are the
reset and pointer synchronizers, the FIFO pointers, the ingress valid and ready
registers, the in-packet bit, the tick registers and the enable flops of the
root gates. The timebase and the descriptor compares are
clocked only after a tick or another change. The power of the idle,
quarter-rate and full-load windows on the final netlist decides whether the
target is met.

IR drop
-------

Static drop must stay within 2% per rail at 1.25 times full-load power. Drop is
linear in current, so the bar at full-load power is 2 / 1.25 = 1.6%.

Full load is the stream at full rate while the packet port loads the next
pattern set. The SRAM part comes from the macros' typical Liberty views (68.9 pJ
per bank read and 80.0 pJ per bank write). At full rate the stream reads 66
words in each 129 cycles of a 128-cell pattern, or 35 pJ per cycle, and a load
at the fabric's full rate writes 0.83 words per cycle, or 67 pJ per cycle.
With the standard cells at the plan's 81 pJ per cycle the block takes about
183 pJ per cycle, 22 mW at 120 MHz, or about 18 mA per rail at 1.2 V
(estimate). More than half of it is drawn by the banks in the middle of the
core, farthest from the west and east taps.

EDF selection latency
---------------------

After a change, one cycle registers the release and deadline compares of every
descriptor against the timebase, and the tree adds one stage per two levels.
At 12 descriptors the tree has 4 levels in 2 stages, so the winner is ready 3
cycles after the timebase or a descriptor changes. At 24 descriptors it would
have 5 levels in 3 stages and take 4 cycles. A stage picks one of four
candidates by comparing all six pairs at once, so its path is one 48-bit
modulo compare and a four-way select of 54 bits (deadline, index and valid),
not two compares in series. Ticks come every 120 cycles at the nominal 1 MHz,
so the selection always settles between ticks.

Stream throughput
-----------------

A set of N patterns of chain length L has N(2 + L/2) + 2 words and (N + 1)L
shifts. At full rate the pulses follow each other without a gap, and a stream
takes (N + 1)L + N cycles. The decompressor takes a 32-bit slice per shift, one
stimulus word every two cycles. A pattern needs L/2 + 2 reads in its L + 1
cycles (L shifts and one capture), so the mask words fit in the free read
cycles and L/2 - 1 cycles per pattern remain for a load into the bank being
streamed. For L = 128 that is 66 reads in 129 cycles, with 63 cycles free.

The full-load set of the testbench has N = 24 and L = 128. It is 1,586 words
long, crosses three bank boundaries and streams 3,200 shifts in 3,224 cycles,
26.9 us at 120 MHz, without a stall.

Verification
============

The specification and a Python reference model (decompressor, mask, compactor,
MISR, EDF order and golden signatures) come before the RTL. For version 2 the
model also gives the outcome flags, and it writes the scenario that
``fail_log`` plays at its end in version 2. The self-checking top-level testbench is written from
the specification. It models the four cores' chains with injectable faults,
starts every test from random chain contents, and checks every
``chN_chain_in`` value, the pulse spacing and the handshake of each core.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it shows
   * - ``full_load``
     - Full-rate stream across three bank boundaries while the next set loads,
       also into the bank read last, stream timing, no stall, the power window
   * - ``quarter_rate``
     - Quarter-rate stream without packet traffic, same golden signatures
   * - ``half_rate``
     - Half-rate stream with a fault, the failing checkpoints and their log
       entries, a set ending on the last word of a bank, a checkpoint interval
       that does not divide N
   * - ``idle``
     - Timebase ticking at 1 MHz with no test due, no output moving and no
       egress traffic
   * - ``sched``
     - EDF order, one test per period, deadline misses while waiting and while
       running, a descriptor rewritten while running
   * - ``hung``
     - Quiesce timeout on core 0, wake held high on core 1 and release timeout
       on core 2, while the other cores are still tested
   * - ``wake``
     - Wake abort in mid-stream, release order, retry
   * - ``fail_log``
     - A fault on each core, a fault in the last pattern only, the log filling
       and being cleared, events lost with the egress blocked
   * - ``core_reset``
     - Core-domain reset alone in mid-packet, in mid-test and during a held
       reply, with an access in the first cycle after it and the next request
       answered
   * - ``fabric_reset``
     - Fabric reset alone in mid-packet and during a test, with an access in
       the first cycle after it
   * - ``backpressure``
     - Random valid and ready over every request type, refused requests with
       their statuses, a reply at one word per cycle
   * - ``wrap``
     - EDF order and periods across the timebase wrap

In version 2, ``fail_log`` then plays the outcome scenario of the reference
model step by step: pass and fail on every core, the clear, a clear in the
cycle of a pass and of a fail, each reset alone in mid-test with a STATUS read
in the first cycle after it, a wake abort and a quiesce timeout setting
nothing, and the version in ID. The bench has twelve runs at most, so the
scenario joins an existing run.

Version 3's bench is release 2.0's with ``eco/tb.patch``, and its model and
case files come from ``eco/model.patch``. Its outcome scenario compares
STATUS[63:48] at every step, so a wake abort and a quiesce timeout on each core
now set a bit. The edge-by-edge trial of the clear runs with a wake abort as
well as with a test end, a quiesce timeout is dropped with the event queue
full, and each reset alone is followed by a STATUS read in the first cycle
after it. The ``sched``, ``hung`` and ``wake`` runs check the flags their
events leave. Fourteen faults planted in the patched RTL each fail this bench
(``signoff/ist_top_eco_faults.toml``), and sign-off runs it on the change's
netlist too.

RTL assertions hold that the fetch reads at most one bank per cycle, never
reads and writes a bank in the same cycle, and enables no bank while it is
idle with no load pending. Others hold that the scheduler raises one event per
cycle at most and starts a test only with the stream path idle. Project
scripts report the power of a run's window, the share of gated flops, the SRAM
enable counts of the ``idle``, ``quarter_rate`` and ``full_load`` runs, the
utilization and floorplan rules, and a scan shift through every chain.
