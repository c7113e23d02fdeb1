=======================
Pitlochry-IST Interface
=======================

Pitlochry-IST is reached over a 64-bit packet port on the fabric clock. Software
loads configuration, descriptors, pattern sets and golden signatures with
request packets, and the block answers each request with one reply and reports
each test with an event. Towards the four cores it drives 128 scan-in channels,
a scan enable and a clock enable per core, and a quiesce, isolation and
safe-state handshake. This document gives what is seen at those ports, fully
enough to verify the block from. How the block is built is in the
*Pitlochry-IST Specification*.

This document describes version 3 of the block, which release 2.1
implements. Version 2 (releases 1.2 and 2.0) added the test outcome flags to
version 1 (release 1.1), and version 3 adds the abandoned-test flags
(section Test outcomes) to version 2 and changes nothing else. ID[15:8] reads
1, 2 or 3 in versions 1, 2 and 3. STATUS[59:56] reads 0 in versions 1 and 2,
and in version 1 STATUS[63:48] reads 0 and CONTROL[3] is ignored. Both speed
grades behave alike at the ports, cycle for cycle on ``clk_core``.

Ports
=====

N is the core number, 0 to 3. Every output comes straight from a flop, and
every input goes straight into one, except ``pkt_out_ready``,
``coreN_quiesce_ack``, which also reaches the wrapper's request and expiry
registers through a few gates, the resets, the clocks and the test pins.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 14 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Notes
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - 120 MHz (8.333 ns), 40 ns in shift mode
   * - ``clk_fabric``
     - in
     - 1
     -
     - north
     - 100 MHz (10 ns), 40 ns in shift mode, asynchronous to clk_core
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core-domain reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - north
     - fabric-domain reset, active low
   * - ``pkt_in_data``
     - in
     - 64
     - clk_fabric
     - north
     -
   * - ``pkt_in_last``
     - in
     - 1
     - clk_fabric
     - north
     - last word of a packet
   * - ``pkt_in_valid``
     - in
     - 1
     - clk_fabric
     - north
     -
   * - ``pkt_in_ready``
     - out
     - 1
     - clk_fabric
     - north
     - registered, falls while two ingress entries are still free
   * - ``pkt_out_data``
     - out
     - 64
     - clk_fabric
     - north
     - from the egress output register
   * - ``pkt_out_last``
     - out
     - 1
     - clk_fabric
     - north
     - last word of a packet
   * - ``pkt_out_valid``
     - out
     - 1
     - clk_fabric
     - north
     - a valid word is held until it is taken
   * - ``pkt_out_ready``
     - in
     - 1
     - clk_fabric
     - north
     - load enable of the egress output register, not registered first
   * - ``chN_chain_in``
     - out
     - 128
     - clk_core
     - core 0 west, 1 north, 2 east, 3 south
     - scan-in channels of core N, from the phase-shifter register
   * - ``chN_chain_out``
     - in
     - 128
     - clk_core
     - as above
     - scan-out channels of core N, registered at the port
   * - ``chN_scan_enable``
     - out
     - 1
     - clk_core
     - as above
     - scan enable of core N
   * - ``chN_clock_enable``
     - out
     - 1
     - clk_core
     - as above
     - clock enable of core N while it is isolated
   * - ``coreN_quiesce_req``
     - out
     - 1
     - clk_core
     - as above
     -
   * - ``coreN_isolate``
     - out
     - 1
     - clk_core
     - as above
     -
   * - ``coreN_safe_state``
     - out
     - 1
     - clk_core
     - as above
     -
   * - ``coreN_quiesce_ack``
     - in
     - 1
     - clk_core
     - as above
     - registered at the port, and also read through a few gates in the last
       cycle of a quiesce timeout
   * - ``coreN_wake``
     - in
     - 1
     - clk_core
     - as above
     - registered at the port
   * - ``timebase_tick``
     - in
     - 1
     - clk_core
     - south
     - high for one clk_core cycle per tick, nominally 1 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan shift and capture
   * - ``scan_enable``
     - in
     - 1
     - both
     - south
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - chain 15 is the clk_fabric chain
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - low in the RTL, driven by the stitched chains in the netlist

Clocks and resets
=================

``clk_core`` and ``clk_fabric`` are asynchronous. The packet port is in the
fabric domain, and everything else is in the core domain. Each reset is
asserted asynchronously and released through a two-flop synchronizer in its
own domain. The core domain's registers, but for those behind the core's
ports, take a core-domain reset at the first or second clk_core edge after
``rst_core_n`` falls, and leave it at the third edge after ``rst_core_n``
rises. In test mode (``test_mode`` = 1) the synchronizers are bypassed
and each domain takes its reset straight from the port. A reset of one domain
alone is described in the section Resets of one domain.

Packets
=======

A transfer happens on a clk_fabric edge at which valid and ready are both high.
Every packet is a header word followed by payload words, and its last word has
``pkt_in_last`` (or ``pkt_out_last``) set. A read request is a single word with
``pkt_in_last`` set.

Requests
--------

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type
   * - 59:52
     - tag, echoed in the reply
   * - 51:40
     - length, the payload words that follow (writes) or the words asked for
       (reads)
   * - 39:32
     - reserved, write 0 (not checked)
   * - 31:0
     - address

.. list-table:: Request types
   :header-rows: 1
   :widths: 6 18 28 20 28

   * - Type
     - Name
     - Address
     - Length
     - Payload
   * - 1
     - REG_WRITE
     - first register index
     - n, 1 to 16
     - one word per register, consecutive
   * - 2
     - REG_READ
     - first register index
     - n asked, 1 to 16
     - none
   * - 3
     - DESC_WRITE
     - descriptor index
     - 3
     - w0, w1, w2
   * - 4
     - DESC_READ
     - descriptor index
     - 4
     - none
   * - 5
     - HEADER_WRITE
     - header index, 0 to 255
     - n, from 1
     - words for consecutive header entries
   * - 6
     - SIGNATURE_WRITE
     - signature index, 0 to 255
     - n, from 1
     - words for consecutive signature entries
   * - 7
     - PATTERN_LOAD
     - pattern-space address, 0 to 4095
     - n, from 1
     - words for consecutive pattern-space addresses
   * - 8
     - LOG_READ
     - first log entry, 0 to 255
     - n asked, 1 to 256
     - none

The address and length are checked on the header. A request whose index plus
n runs past its space, whose length is 0, or whose length differs from the
table for DESC_WRITE and DESC_READ gets status 1. For DESC_WRITE and DESC_READ
only the index is checked against the space. The spaces are 16 registers,
``IST_DESCRIPTORS`` descriptors (the value is in the ID register), 256 headers,
256 signatures, 4,096 pattern words and 256 log entries. A request never wraps
from the end of its space to the start.

Replies
-------

.. list-table:: Reply header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - reply type
   * - 59:52
     - the request's tag (0 for an event)
   * - 51:40
     - payload words that follow
   * - 39:32
     - status (event code for an event)
   * - 31:0
     - the request's address (event fields for an event)

.. list-table:: Reply types
   :header-rows: 1

   * - Type
     - Name
     - Sent for
   * - 0xA
     - ACK
     - writes and unknown types, no payload
   * - 0xB
     - DATA
     - reads, payload follows
   * - 0xE
     - EVENT
     - test events, unsolicited, one payload word

.. list-table:: Status
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Meaning
     - Outcome
   * - 0
     - OK
     - carried out
   * - 1
     - bad address or length
     - not carried out. The payload is discarded up to ``pkt_in_last``, and a
       read gets a DATA reply with no payload.
   * - 2
     - framing
     - ``pkt_in_last`` came before or after the length said (see below)
   * - 3
     - unknown type
     - discarded up to ``pkt_in_last`` and answered by an ACK

Where more than one status applies, 3 goes before 1 and 1 before 2. A framing
error is handled as follows:

* A write whose ``pkt_in_last`` comes early keeps every payload word
  received, the one with ``pkt_in_last`` included. A write header that has
  ``pkt_in_last`` set itself writes nothing.
* A write whose ``pkt_in_last`` comes late has its n words written, and the
  words beyond the length are discarded up to ``pkt_in_last``.
* DESC_WRITE is all or nothing. It is carried out only when exactly three
  payload words arrive with ``pkt_in_last`` on the third. Otherwise nothing is
  written.
* A read with payload words has them discarded. The read is still carried out
  and its data returned, with status 2.

Every request gets exactly one reply, in request order. The reply is sent after
the request's last word has been consumed and its writes are done. A DESC_WRITE
has landed in the descriptor table before its ACK is built, and from the cycle
in which the command unit issues it no test starts from the fields that it
replaces. Replies are
never interleaved with other replies or with events. While ``pkt_out_ready``
is high, REG_READ and DESC_READ replies stream at one word per clk_fabric
cycle. A LOG_READ reply has one memory read outstanding at a time, so it
delivers one word every 3 to 5 clk_core cycles.

Examples
--------

A PATTERN_LOAD of two words at 0x1C0 with tag 0x05 and its reply.

.. list-table::
   :header-rows: 1

   * - Port
     - Word
     - last
     - Meaning
   * - in
     - ``70500200000001C0``
     - 0
     - type 7, tag 0x05, length 2, address 0x1C0
   * - in
     - ``0123456789ABCDEF``
     - 0
     - written at 0x1C0
   * - in
     - ``FEDCBA9876543210``
     - 1
     - written at 0x1C1
   * - out
     - ``A0500000000001C0``
     - 1
     - ACK, tag 0x05, status OK

A REG_READ of the ID register with tag 0x07 is the single word
``2070010000000000``. In this build it is answered by ``B070010000000000`` and
the payload word ``000000001570030C``, where version 2 gives
``000000001570020C`` and version 1 ``000000001570010C``. A REG_READ of two registers from index
15 (``206002000000000F``) runs past the register space and is answered by
``B06000010000000F``, a DATA reply with status 1 and no payload. A request of
type 9 with tag 0x15 and length 0 (``9150000000000001``) gets the ACK
``A150000300000001``. Its status is 3, although its length alone would give
status 1.

Registers
=========

Registers are 64 bits wide and are reached with REG_WRITE and REG_READ.
Reserved registers read 0 and ignore writes with status OK. Writes to
read-only registers are ignored in the same way. Bits that a register does not
define read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ID
     - RO
     -
     - identity and size
   * - 1
     - CONTROL
     - RW
     - 0
     - scheduler enable and clear strobes
   * - 2
     - STATUS
     - RO
     -
     - test, blocked cores, log, lost events and test outcomes
   * - 3
     - TIMEBASE
     - RW
     - 0
     - [47:0] timebase. A read returns the current value, and a write loads it.
   * - 4
     - QUIESCE_TIMEOUT
     - RW
     - 1024
     - [15:0] clk_core cycles from quiesce request to acknowledge
   * - 5
     - RELEASE_TIMEOUT
     - RW
     - 1024
     - [15:0] clk_core cycles from the fall of the quiesce request to the fall
       of the acknowledge
   * - 6
     - RETRY_DELAY
     - RW
     - 16
     - [31:0] ticks before a timed-out or aborted test is retried
   * - 7
     - LAST_RESULT
     - RO
     - 0
     - the last test end
   * - 8 to 15
     - reserved
     -
     -
     -

QUIESCE_TIMEOUT must be at least 1. Software must not write QUIESCE_TIMEOUT or
RELEASE_TIMEOUT while a test runs, because a value below the count already
reached lets the wait run on for up to 65,536 cycles.

.. list-table:: Fields of ID, CONTROL, STATUS and LAST_RESULT
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - ID
     - 31:16
     - 0x1570
   * - ID
     - 15:8
     - version, 1 in version 1 (release 1.1), 2 in version 2 (releases 1.2
       and 2.0) and 3 in version 3 (release 2.1)
   * - ID
     - 7:0
     - ``IST_DESCRIPTORS``
   * - CONTROL
     - 0
     - scheduler enable
   * - CONTROL
     - 1
     - log clear (write 1, reads 0)
   * - CONTROL
     - 2
     - events-lost clear (write 1, reads 0)
   * - CONTROL
     - 3
     - outcome clear (write 1, reads 0)
   * - STATUS
     - 0
     - test running
   * - STATUS
     - 2:1
     - core under test
   * - STATUS
     - 7:3
     - running descriptor
   * - STATUS
     - 11:8
     - blocked cores, one bit per core (section Core handshake)
   * - STATUS
     - 24:16
     - log entries, 0 to 256
   * - STATUS
     - 25
     - log overflow
   * - STATUS
     - 47:32
     - events lost, saturating
   * - STATUS
     - 51:48
     - passed, one bit per core (section Test outcomes)
   * - STATUS
     - 55:52
     - failed, one bit per core
   * - STATUS
     - 59:56
     - abandoned, one bit per core (version 3)
   * - LAST_RESULT
     - 4:0
     - descriptor
   * - LAST_RESULT
     - 6:5
     - core
   * - LAST_RESULT
     - 15:8
     - pattern set
   * - LAST_RESULT
     - 19:16
     - event code of the last test end (TEST_PASS, TEST_FAIL, WAKE_ABORT or
       QUIESCE_TIMEOUT)
   * - LAST_RESULT
     - 31:20
     - failing checkpoints, saturating at 4095

While STATUS[0] is 0, STATUS[7:1] keep the core and descriptor of the last test
(0 after a core-domain reset).

Descriptors and scheduling
==========================

There are ``IST_DESCRIPTORS`` descriptors, 12 in this build. A DESC_WRITE
carries three words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - w0
     - 1:0
     - core
   * - w0
     - 15:8
     - pattern set (header index)
   * - w0
     - 16
     - enable
   * - w1
     - 31:0
     - period, in ticks
   * - w1
     - 63:32
     - relative deadline, in ticks
   * - w2
     - 47:0
     - first release, an absolute timebase value

A write sets the release to w2 and the absolute deadline to the release plus
the relative deadline, and clears the descriptor's miss state. A DESC_READ
returns four words: w0 with bit 17 set while the descriptor runs, w1, the
current release and the current absolute deadline. Only bits 1:0, 15:8 and 16
of the first word (bit 17 reads the running state) and bits 47:0 of the last
two are stored, and every other bit reads 0.

The timebase is 48 bits wide and advances by one in every clk_core cycle in
which the registered ``timebase_tick`` is high. It moves 2 clk_core cycles
after the tick at the port. Times are compared modulo 2^48. A time a is at or
before b when (b - a) mod 2^48 < 2^47. Software must keep every live release
and deadline within 2^33 ticks of the timebase.

The scheduler follows these rules:

#. A descriptor is pending when it is enabled, is not running, its core is not
   blocked, and its release is at or before the timebase.
#. The selection is the pending descriptor with the earliest absolute
   deadline, with ties going to the lower index. It is recomputed after every
   tick, descriptor write, release or deadline update, test end and change of
   the blocked cores. A test starts only from a selection made after the last
   such change, and not while a deadline miss waits to be handled or an update
   is in progress.
#. Selection and start happen only while CONTROL[0] is set, and deadline
   misses are tracked only then. The timebase counts regardless. When
   CONTROL[0] is cleared during a test, the test completes with its events and
   updates, and no new test starts. When CONTROL[0] is set, a deadline already
   reached misses at once.
#. At the end of a test that passed or failed, the release advances by the
   period and the absolute deadline becomes the new release plus the relative
   deadline. Both are done once per test. For up to five cycles after a test
   ends, DESC_READ can show the running bit clear with the release and deadline
   of before the end.
#. When the timebase reaches the absolute deadline of an enabled descriptor
   that is not running and has sent no DEADLINE_MISS event for that deadline,
   one is sent and the descriptor moves to its next release. The absolute
   deadline advances by the period, and the release becomes the absolute
   deadline less the relative deadline.
#. When the deadline of the running descriptor passes, one DEADLINE_MISS event
   is sent, unless one has already been sent for that deadline. Release and
   deadline are left alone and advanced once, at the end of the test. A
   descriptor thus sends at most one DEADLINE_MISS event for one absolute
   deadline, waiting or running, until its deadline changes or a DESC_WRITE
   clears its miss state. With period 0 a deadline that has passed is reported
   once, and the descriptor stays pending with that deadline, so it keeps the
   selection against every later deadline.
#. After a quiesce timeout or a wake abort, the release becomes the timebase
   at the end of the test plus RETRY_DELAY and the absolute deadline is
   unchanged, so the descriptor can then miss by rule 5. A test that had
   already missed its deadline while running moves instead to its next release
   as in rule 5, without a second DEADLINE_MISS.
#. A descriptor rewritten while it runs keeps its test going with the pattern
   set and core latched at the start. The new fields stand whatever the end of
   the test, so neither the advance of rule 4 nor the update of rule 7 is made.

As an example, take a descriptor with release 1000, period 500 and relative
deadline 400. Its test starts at 1300 and is still running at 1400, so one
DEADLINE_MISS is sent at 1400. The test ends at 1480, and the descriptor moves
to release 1500 and deadline 1900, so the test due at 1500 runs.

Events
======

An event is a reply of type 0xE with tag 0 and one payload word. Its header
carries the event's fields, and the payload word carries in bits 47:0 the
timebase when the event was raised. A reset event carries the timebase at the
time it enters the queue.

.. list-table:: Event header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 0xE
   * - 59:52
     - 0
   * - 51:40
     - 1
   * - 39:32
     - event code
   * - 31:24
     - descriptor index
   * - 23:16
     - pattern set
   * - 15:8
     - failing checkpoints, saturating at 255 (0 for DEADLINE_MISS)
   * - 1:0
     - core

.. list-table:: Event codes
   :header-rows: 1

   * - Code
     - Event
     - Raised when
   * - 1
     - TEST_PASS
     - a test ends after release with every checkpoint matching
   * - 2
     - TEST_FAIL
     - a test ends after release with at least one checkpoint failing
   * - 3
     - WAKE_ABORT
     - a wake aborts a test
   * - 4
     - QUIESCE_TIMEOUT
     - no acknowledge comes within QUIESCE_TIMEOUT
   * - 5
     - DEADLINE_MISS
     - a deadline passes (scheduling rules 5 and 6)
   * - 6
     - RELEASE_TIMEOUT
     - the acknowledge does not drop within RELEASE_TIMEOUT
   * - 7
     - RESET_CORE
     - a core-domain reset has ended
   * - 8
     - RESET_FABRIC
     - a fabric-domain reset has ended

The scheduler raises at most one event per cycle. When several are due
together, the test's own event goes first, then a miss of the running
descriptor, then a miss of a waiting one.

Events wait in a four-entry queue and are sent between packets, ahead of a
reply that is waiting to start. An entry leaves the queue when its payload word
has been passed to the egress FIFO. When the queue is full, a new event is
dropped and STATUS[47:32] counts it. For example, ``E000010103030002`` reports
TEST_PASS of descriptor 3, pattern set 3, on core 2, with no failing
checkpoint.

Test outcomes
=============

STATUS[55:48] keeps the outcome of every core's tests since the flags were
last cleared, so software can poll for results even when it has missed
events. Bit 48 + N is set when a test of core N ends with TEST_PASS, and bit
52 + N when one ends with TEST_FAIL. No other event sets a bit, so a wake abort
or a quiesce timeout leaves the flags as they are. For example, after core 0
has passed and core 2 has failed, STATUS[55:48] reads 0x41. A core that both
passed and failed since the clear has both of its bits set.

The bits are sticky. Writing CONTROL with bit 3 set clears all eight, and
writing it with bit 3 clear leaves them alone. Bit 3 reads 0. Software must
write bit 0 as it wants the scheduler enable, because the same write sets it.

A testbench can check the flags from the ports with these timing rules:

* A bit is set on the clk_core edge at which its TEST_PASS or TEST_FAIL event
  enters the event queue, or is dropped because the queue is full. The bit is
  therefore set before the event's header leaves on ``pkt_out_data``, and a
  lost event or a stalled egress hides no outcome.
* The clear acts on the clk_core edge after the one at which the command unit
  takes the CONTROL word from the ingress FIFO, as the events-lost clear does.
  A test end on that edge keeps its own bit, and the other bits are cleared.
* Requests are handled in order, so a STATUS read that follows the CONTROL
  write sees the clear. A STATUS read returns the flags as they stand when its
  data word is built.

Abandoned tests
---------------

In version 3, STATUS[59:56] tells a test that was abandoned from one that never
ran. Bit 56 + N is set when a test of core N ends with WAKE_ABORT or
QUIESCE_TIMEOUT. The four bits follow the rules of STATUS[55:48] exactly:

* A bit is set on the clk_core edge at which its WAKE_ABORT or QUIESCE_TIMEOUT
  event enters the event queue, or is dropped because the queue is full.
* CONTROL[3] clears all twelve bits of STATUS[59:48] on the same edge, the one
  after the command unit takes the CONTROL word. An abandoned test on that
  edge keeps its own bit.
* A core-domain reset clears them, and a fabric-domain reset alone leaves
  them as they are.

No other event sets them. For example, after a wake has aborted a test of
core 1 and the quiesce of core 3 has timed out, STATUS[59:56] reads 0xA, and a
test of core 1 that passes afterwards sets bit 49 and leaves bit 57 set.
STATUS[63:60] reads 0.

Pattern sets
============

A pattern set is a header entry in the header memory, at the index that
descriptors name as their pattern set, and a run of words in the pattern space.

.. list-table:: Header entry
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - start address S in the pattern space
   * - 23:12
     - pattern count N, 1 to 4095
   * - 33:24
     - chain length L, even, 8 to 1022
   * - 35:34
     - shift rate, 0 full, 1 half, 2 and 3 quarter
   * - 43:36
     - signature base B
   * - 55:44
     - checkpoint interval C, 0 for a checkpoint only at the end
   * - 63:56
     - reserved

The pattern space has 4,096 words. The bank is address bits 11:9 and the bank
row is bits 8:0. From S the set holds, for each pattern p from 0 to N-1, the
mask words M0(p) and M1(p) followed by L/2 stimulus words, and then the closing
mask words M0(N) and M1(N). A set is therefore N(2 + L/2) + 2 words long. Its
addresses wrap modulo 4096, so a set may run past word 4095 into word 0. It is
then loaded with two PATTERN_LOAD requests, because a single request does not
wrap.

A header with values outside these ranges (N = 0, or L odd or below 8) gives
an undefined stream, but the test still ends and releases the core. With
N = 0 no checkpoint is compared, and the test ends with TEST_PASS.

For example, a set with S = 0x100, N = 2 and L = 8 is 14 words long.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Words
   * - 0x100, 0x101
     - M0(0), M1(0), read but not used, because window 0 is not compacted
   * - 0x102 to 0x105
     - stimulus of pattern 0
   * - 0x106, 0x107
     - M0(1), M1(1), masks of window 1
   * - 0x108 to 0x10B
     - stimulus of pattern 1
   * - 0x10C, 0x10D
     - M0(2), M1(2), masks of window 2

The header entry of a set with S = 0x1C0, N = 24, L = 128, full rate, B = 0 and
C = 6 is ``00006000800181C0``.

Stream
======

Pulses and windows
------------------

A test streams N + 1 windows, w = 0 to N, of L shift pulses each, and a capture
pulse follows each of windows 0 to N-1.

* A shift pulse is a clk_core cycle with ``chN_clock_enable`` and
  ``chN_scan_enable`` both high. The core shifts on the clock edge that ends
  that cycle.
* A capture pulse is a cycle with ``chN_clock_enable`` high and
  ``chN_scan_enable`` low. The core captures on the edge that ends it.
* Outside pulses ``chN_clock_enable`` is low. ``chN_scan_enable`` is low outside
  a test and in capture pulses. Within a test, between pulses, it keeps the
  value of the last pulse.
* With a rate divider D of 1, 2 or 4 (full, half or quarter rate), consecutive
  pulses are exactly D cycles apart for the whole stream. At full rate there is
  no gap, and a stream lasts (N + 1)L + N pulse cycles. A missing pulse at
  full rate is a stall.

Stimulus
--------

The ring generator r is 64 bits wide and is 0 at the start of each test. For a
32-bit slice x, the injection I(x) has bit 2j equal to x[j] and every odd bit
0. Each shift pulse updates the ring once.

    r' = ((r << 1) mod 2^64) XOR (r[63] ? 0x1B : 0) XOR I(x)

In window w < N, shift s (0 to L-1) takes as slice bits [31:0] (s even) or
[63:32] (s odd) of stimulus word s/2 (rounded down) of pattern w. The pulse
drives ``chN_chain_in[k]`` = PS_k(r'), from the updated ring. In window N, the
unload window, ``chN_chain_in`` is 0.

The phase shifter output of channel k (0 to 127), with h = k div 64, is

    PS_k(r) = r[k mod 64] XOR r[(5k + 17 + 5h) mod 64] XOR r[(21k + 37 + 9h) mod 64]

The three taps of a channel are always distinct, and no two channels share
the same three taps. Channel 0 takes bits 0, 17 and 37, and channel 64 takes
bits 0, 22 and 46.

As an example, the first shift of a test with slice x = 0x80000001 injects bits
0 and 62, so r' = 0x4000000000000001. The channels driven high are 0, 9, 35,
47, 53, 62, 64, 72, 74, 80, 98 and 126. Two more shifts with zero slices give
0x8000000000000002 and then 0x000000000000001F, where the feedback term 0x1B
enters.

Response
--------

In every shift pulse of a window w >= 1, the response vector R is the value of
``chN_chain_out[127:0]`` during the pulse cycle. It is sampled at the edge that
ends the pulse, before the core's shift shows. Window 0 is not compacted,
because it unloads the core's state from before the test.

* Mask. Window w uses M0(w) for channels 63:0 and M1(w) for channels 127:64. A
  mask bit of 1 means observed, and m = R AND {M1(w), M0(w)}.
* Compactor. c[i] = m[2i] XOR m[2i+1], for i = 0 to 63.
* MISR. s is 64 bits wide and is 0 at the start of each test. Once per shift
  pulse of windows 1 to N, s' = ((s << 1) mod 2^64) XOR (s[63] ? 0x1B : 0)
  XOR c.

Checkpoints
-----------

A checkpoint follows the last shift of window w (1 to N) when C is not 0 and
w mod C = 0, and one always follows window N, once. Checkpoint k (0, 1, ...)
compares the MISR with signature entry (B + k) mod 256. A mismatch writes a
failure log entry, and the test fails if any checkpoint mismatches. With N = 5
and C = 2, checkpoints follow windows 2, 4 and 5.

For the set of the layout example at full rate, the pulses run as follows.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Pulse
     - chain_in from
     - Response
   * - 0 to 7
     - window 0, shifts
     - 0x102 to 0x105
     - not compacted
   * - 8
     - capture
     -
     -
   * - 9 to 16
     - window 1, shifts
     - 0x108 to 0x10B
     - pattern 0, masked by 0x106 and 0x107
   * - 17
     - capture
     -
     -
   * - 18 to 25
     - window 2, shifts
     - zeros
     - pattern 1, masked by 0x10C and 0x10D

With C = 1, checkpoint 0 follows cycle 16 and checkpoint 1 follows cycle 25.
With C = 0 there is one checkpoint, after cycle 25.

At full rate the stream consumes a stimulus word every two cycles. The fetch
reads at most one bank word per cycle, and a bank boundary costs no cycle.

Core handshake
==============

Each core has its own handshake, and one test runs at a time. Cycles are
clk_core cycles at the ports, and an input sampled in a cycle is its value in
that cycle, taken at the edge that ends it. Cycle r is the first cycle in
which ``coreN_quiesce_req`` is high.

#. A test of core N starts only while ``coreN_isolate`` is low, and it starts
   when ``coreN_quiesce_req`` rises. An acknowledge counts for a request only
   once ``coreN_quiesce_ack`` has been sampled low during that request, so an
   acknowledge still high at r counts only after it has been sampled low and
   then high. When the acknowledge that counts is first sampled high in cycle
   c, ``coreN_isolate`` and ``coreN_safe_state`` are high from cycle c + 2,
   two cycles after the acknowledge at the port (the limit is three), but only
   if ``coreN_quiesce_req`` is still high in cycle c + 1. Isolation then
   stays high until the acknowledge is sampled low after
   ``coreN_quiesce_req`` has fallen (rule 4). Streaming begins after
   isolation, and ``chN_clock_enable`` and ``chN_scan_enable`` never pulse
   while ``coreN_isolate`` is low.
#. If no acknowledge that counts is sampled in cycles r to r + T - 1, with T
   the value of QUIESCE_TIMEOUT, ``coreN_quiesce_req`` is high for exactly
   those T cycles and then falls, a QUIESCE_TIMEOUT event is sent, and the
   test is retried by scheduling rule 7. An acknowledge that counts, sampled
   in any of those cycles, the last included, wins, and the test goes on. A
   later acknowledge isolates nothing.
#. ``coreN_wake`` sampled high while ``coreN_quiesce_req`` is high, before
   release begins, aborts the test. A wake high in the cycle before
   ``coreN_quiesce_req`` rises also aborts the test. ``chN_clock_enable`` is
   low from the second edge after the wake is sampled and stays low, a
   WAKE_ABORT event is sent, and the release follows. Any other wake sampled
   while the request is low has no effect, but a wake still high at a retry
   aborts that retry too.
#. Release comes after the unload window and the final checkpoint, or after an
   abort. ``chN_scan_enable`` falls if it is high, and ``coreN_quiesce_req``
   falls one cycle after it is low. ``coreN_isolate`` and ``coreN_safe_state``
   stay high until ``coreN_quiesce_ack`` is sampled low, and fall one cycle
   after that. The test then ends, and its end event is sent.
#. Let f be the first cycle in which ``coreN_quiesce_req`` is low again. If
   the acknowledge is not sampled low in cycles f to f + T - 1, with T the
   value of RELEASE_TIMEOUT, a RELEASE_TIMEOUT event is sent. The test then
   ends without waiting for isolation to fall. Its TEST_PASS or TEST_FAIL event
   follows, its descriptor is updated as for a normal end, and LAST_RESULT
   holds that end. After a wake abort or a quiesce timeout, whose events were
   sent earlier, RELEASE_TIMEOUT is the last event of the test. Isolation and
   safe state stay high until the acknowledge is sampled low, and the scheduler
   goes on with the other cores.

A core whose isolation is high while no test of it runs is blocked. That
happens after a release timeout, or after a core-domain reset that cut a test.
Its bit in STATUS[11:8] is set and its descriptors are not pending. When its
acknowledge is sampled low, isolation and safe state fall and the block clears.

Failure log
===========

The log holds 256 entries of 64 bits, one for each failing checkpoint.

.. list-table:: Log entry
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - pattern set
   * - 55:51
     - descriptor
   * - 50:49
     - core
   * - 48:37
     - checkpoint index
   * - 31:0
     - timebase[31:0] in the sixth cycle after the checkpoint's last shift
       pulse

Entries are written in order from 0, and STATUS[24:16] counts them. When the
log is full, further entries are dropped and STATUS[25] is set. CONTROL[1]
empties the log and clears STATUS[25]. LOG_READ returns the stored words. An
entry not written since the last clear returns whatever the memory holds.

Resets of one domain
====================

``rst_core_n`` must be held low for at least five clk_core cycles. Neither
port accepts a transfer until both domains are out of reset and the FIFO
pointers have been reset on both sides. An access in the first cycle after a
reset ends therefore waits, with ``pkt_in_ready`` low, and is taken later.

Core-domain reset alone
-----------------------

* The core domain is cleared. Descriptors are disabled, the timebase is 0, the
  registers take their reset values, the outcome and abandoned-test flags are
  clear and the log is empty. Memory contents stay, at whatever moment the
  reset is asserted.
* ``coreN_quiesce_req`` and every ``chN_*`` output clear at once. A running
  test ends at once without an end event, so it sets no outcome or
  abandoned-test flag. The SoC
  must then reset the core that was under test.
* ``coreN_isolate`` and ``coreN_safe_state`` keep their value. Where they are
  high, they fall only after the reset has ended and ``coreN_quiesce_ack`` is
  then sampled low. Until then the core is blocked.
* The fabric side sees the reset through a synchronizer, so ``pkt_in_ready``
  falls on a clk_fabric edge, never asynchronously. The core side shows the
  reset at the first or second clk_core edge after ``rst_core_n`` falls, so two
  to five ingress words can still be accepted before it falls. These words, and the ingress words not
  yet read by the core side, are dropped. If the fabric side was inside a
  packet, it accepts the rest of that packet up to ``pkt_in_last`` and drops
  it, so the next word the decoder sees is a header.
* An egress word that is being presented is held until it is taken. A reply
  that the reset cut is closed by one word 0 with ``pkt_out_last`` set.
* After the reset ends, a RESET_CORE event is sent.

Fabric-domain reset alone
-------------------------

* The fabric side is cleared, and ``pkt_in_ready`` and ``pkt_out_valid`` fall
  at once.
* The core side sees the reset through a synchronizer. The command unit
  abandons the request in progress, which gets no reply, and drops a partial
  reply. Words already written stay written, and a write already passed to
  another unit completes. Both FIFOs restart empty.
* Tests go on, and their events wait in the queue. The outcome and
  abandoned-test flags keep their value, and a test that ends during the reset
  sets its bit as usual.
* After the reset ends, a RESET_FABRIC event is sent.

Both domains together
---------------------

A reset of both domains together clears everything, including
``coreN_isolate`` and ``coreN_safe_state``, at once. After it, one RESET_CORE
event is sent.

Meetings on one resource
========================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Meeting
     - Outcome
   * - Pattern load to a bank that the stream reads in the same cycle
     - The stream read goes first. The write waits for a cycle in which that
       bank is not read.
   * - Pattern load into the set being streamed
     - Order free per word, each word is streamed old or new. Software must not
       do this.
   * - Header or signature write against a read of the same memory
     - The read goes first, and the write waits one cycle.
   * - Signature rewritten during a test
     - Order free per checkpoint.
   * - Log read against a checker write
     - The checker write goes first. The read waits and returns the entry as
       written.
   * - Log clear and a checker write in the same cycle
     - The clear wins. The entry is dropped and the log is empty afterwards.
   * - Failing checkpoint when the log is full
     - The entry is dropped and STATUS[25] is set.
   * - TIMEBASE write and a tick in the same cycle
     - The write wins, and the tick is lost.
   * - Descriptor written while selected but not running
     - The selection is recomputed, and the test starts from the new
       selection, never from the fields that the write replaces.
   * - Descriptor written while running
     - Scheduling rule 8.
   * - Descriptor written in the cycle of the scheduler's own update of it
     - The write wins, and the update is dropped.
   * - Acknowledge sampled in cycle r + QUIESCE_TIMEOUT - 1, the last before
       the timeout (core handshake rule 2)
     - The acknowledge wins, and the test goes on.
   * - Events while the egress is busy
     - Events queue, four deep, and further ones are counted as lost.
   * - Events-lost clear and a lost event in the same cycle
     - The count is 1 afterwards.
   * - Outcome clear and a test end in the same cycle
     - The test end's own bit is set afterwards, and the other seven bits are
       cleared.
   * - Checkpoint interval that does not divide N
     - A last checkpoint follows window N.
