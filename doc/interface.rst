======================================
Trigger Engine Interface Specification
======================================

1. Function
===========

The trigger engine counts completions and launches chained puts. The command
processor writes descriptors, counter values and chain links over the command
port and arms the head of each chain. The transmit and receive engines report
completions on two event ports, and each event adds its increment to one of
1,024 completion counters. An armed descriptor fires when its send counter and
its receive counter have both reached their thresholds. The fire sends the
descriptor's put to the transmit engine on the launch port, and the descriptor
named by its next link is armed in its place.

This document states what is seen at the ports and registers. Every rule that
a testbench needs is given here once. Cycle counts are in rising edges of
``clk`` unless another clock is named.

2. Ports
========

Every data and valid input is registered before it drives logic, and every
output is driven by a register, with one exception: ``launch_ready`` drives
the load enable of the launch FIFO head directly. The ports are listed below.

=====================  =====  =====  ==========================================
Port                   Dir    Bits   Description
=====================  =====  =====  ==========================================
``clk``                in     1      core clock, 850 MHz
``rst_n``              in     1      core reset, active low, asynchronous
``cmd_valid``          in     1      command valid
``cmd_ready``          out    1      command ready
``cmd_data``           in     144    command word (section 4)
``tx_event_valid``     in     1      transmit event valid
``tx_event_ready``     out    1      transmit event ready
``tx_event_data``      in     32     transmit event word (section 5)
``rx_event_valid``     in     1      receive event valid
``rx_event_ready``     out    1      receive event ready
``rx_event_data``      in     32     receive event word (section 5)
``launch_valid``       out    1      put valid
``launch_ready``       in     1      put ready
``launch_data``        out    144    put word (section 6)
``ring_clk``           in     1      register ring clock, 100 MHz
``ring_rst_n``         in     1      register ring reset, active low
``ring_in_valid``      in     1      ring word valid, from the previous node
``ring_in_data``       in     64     ring word, from the previous node
``ring_out_valid``     out    1      ring word valid, to the next node
``ring_out_data``      out    64     ring word, to the next node
``scan_en``            in     1      scan shift enable, 0 in functional mode
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ==========================================

The command, event and launch ports follow the valid/ready rule: a word
moves at a rising edge of ``clk`` at which both valid and ready are high. A
sender must hold valid and the word stable until the transfer. The block
drops ready without a transfer only for the reasons given in this document,
and the sender may drop valid at any time before a transfer. The block keeps
``launch_valid`` and ``launch_data`` stable until the transfer.

The ring ports have no ready. The ring words, ``ring_in_*`` and
``ring_out_*``, are on ``ring_clk``. The scan ports are used only in shift
mode (section 12).

3. Clocks and Resets
====================

3.1 Clocks
----------

``clk`` runs at 1176.47 ps and ``ring_clk`` at 10 ns. The two clocks are
asynchronous. Every register of the ring node is on ``ring_clk``, and every
other register is on ``clk``. In shift mode both clocks run at 10 ns.

3.2 Reset sequence
------------------

Each reset is asynchronous at its pin and is synchronized into both clock
domains. Both clocks must run while either reset is asserted.

Edge counts after an asynchronous pin change are given as a range, because
the first synchronizer stage may take one edge more to resolve.

=================================  ============================================
Item                               Rule
=================================  ============================================
``rst_n`` minimum low time         8 rising edges of ``ring_clk``
``ring_rst_n`` minimum low time    8 rising edges of ``ring_clk``
Port ready after ``rst_n`` falls   ``cmd_ready``, ``tx_event_ready`` and
                                   ``rx_event_ready`` are low from the 4th or
                                   5th edge of ``clk``
``launch_valid`` after ``rst_n``   low from the 5th or 6th edge of ``clk``
falls
Sweep after ``rst_n`` rises        every counter is written to zero, 128 cycles
Ports ready after ``rst_n`` rises  after the sweep, at most 140 edges after
                                   ``rst_n`` rises
``CORE_RESET`` window              requests taken from the 4th or 5th edge of
                                   ``ring_clk`` after ``rst_n`` falls to the 4th
                                   or 5th edge after it rises
Ring after ``ring_rst_n`` rises    requests are served from the 5th or 6th
                                   rising edge of ``ring_clk`` after the rise
=================================  ============================================

The minimum low time is set by the crossing. Each domain must clear its half
of the handshake while the other domain still holds its own half in reset.
The ring side clears its request toggle at most 6 ring edges after the pin
falls, and the core sees the cleared toggle about 4 ns later, while the core
is still in reset until at least 4 core edges after the pin rises. The
slowest step is the ring domain's, so the bound is given in ring edges: 6
edges to clear the toggle, 1 for the synchronizer into the core, and 1 of
margin.

3.3 Core reset
--------------

A core reset (``rst_n`` low) clears every counter, every armed-trigger entry,
the walker, the launch FIFO, the command and event skid buffers and the status
registers. The command and event readies fall before the logic behind them
enters reset, so every word accepted before ready falls has entered the
pipeline before the reset clears it. No word is accepted while ready is low.
A command that has not yet taken its SRAM or bank when the logic enters reset
is dropped, so a write accepted just before ready falls may or may not land
(free).
``launch_valid`` is low from the time given in section 3.2 until a new put. SRAM contents (descriptors and put fields) are not cleared by a reset and
keep their values across it. A put picked before the reset may be lost.

The ring node keeps running. A ring request that arrives while the core is in
reset, and a request that is waiting for the core when the core reset
arrives, is answered with status ``CORE_RESET``. The register values of the
core are their reset values after the reset. Before a reset has acted after
power-up, ``ring_out`` can carry words from the random start state.

3.4 Ring reset
--------------

A ring reset (``ring_rst_n`` low) resets the ring node and the crossing. From
the 5th or 6th ring edge after the pin falls, the ring node forwards every
word from ``ring_in`` to ``ring_out`` unchanged, one ``ring_clk`` cycle later,
and answers none. A request taken before that edge, and a response that was
waiting to be sent, are lost. The core is not reset. A register write that was in flight when
the ring reset arrived either takes effect or not (free). The status and
configuration registers keep their values.

4. Command Port
===============

4.1 Command word
----------------

A command holds an opcode, an index and a 128-bit payload. The fields are
listed below.

==============  =======  ======================================================
Field           Bits     Use
==============  =======  ======================================================
opcode          143:140  operation (table below)
index           139:128  descriptor (10:0) or counter (9:0); higher bits zero
payload         127:0    operation data
==============  =======  ======================================================

The opcodes are listed below. An opcode not in the table, or an index with a
bit set above the range of its operation, is a bad command: it has no effect
except that ``BAD_COMMANDS`` counts it.

======  =================  =====================================================
Code    Name               Action
======  =================  =====================================================
0x1     ``WRITE_TRIGGER``  descriptor ``index[10:0]`` gets trigger word payload
0x2     ``WRITE_PUT``      descriptor ``index[10:0]`` gets put fields payload
0x3     ``WRITE_COUNTER``  counter ``index[9:0]`` is set to ``payload[47:0]``
0x4     ``WRITE_LINK``     next link of descriptor ``index[10:0]`` is set to
                           ``payload[11:0]``; the rest of its trigger word stays
0x5     ``ARM``            descriptor ``index[10:0]`` is armed as a chain head
0x6     ``DISARM``         every entry of descriptor ``index[10:0]`` is freed
======  =================  =====================================================

The payload bits that an operation does not name are ignored.

4.2 Trigger word
----------------

Each of the 2,048 descriptors has a 128-bit trigger word and 128 bits of put
fields. The trigger word is laid out as below.

=============  =========  ====================================================
Field          Bits       Meaning
=============  =========  ====================================================
next valid     127        1 if the chain goes on
next           126:116    successor descriptor
send counter   115:106    counter number
recv counter   105:96     counter number
send limit     95:48      send threshold
recv limit     47:0       receive threshold
=============  =========  ====================================================

A ``WRITE_LINK`` payload holds next valid in bit 11 and next in bits 10:0.

4.3 Command order
-----------------

Commands take effect in the order of their transfer. The port holds one
command and accepts a new one only when the previous one has been handed to
its unit, so it takes at most one command every two cycles, and the
reasons for which ``cmd_ready`` stays low are listed below. ``WRITE_WAIT`` is
the bound in the ``CONFIG`` register (16 after reset).

* A descriptor write waits for a cycle in which its SRAM is not read. It waits
  at most ``WRITE_WAIT`` cycles, after which it takes the SRAM for one cycle.
  A forced put-field write holds the pick of the fired entries whose
  descriptors are in its own put-field SRAM (descriptor bits 2:0) for that
  cycle (section 7.3). A forced trigger-word write holds the walker's reads
  of its own trigger-word SRAM for that cycle.
* A ``WRITE_LINK`` is a read and a write of the trigger word in two
  consecutive cycles of the SRAM, and holds the port for both, so the next
  command is transferred 3 cycles after it at the earliest. The write always
  takes the cycle after the read, and holds the walker's reads of that SRAM in
  its cycle. When forced, the read also takes its cycle and holds the walker's
  reads of that SRAM in it.
* A ``WRITE_COUNTER`` waits for a cycle in which the transmit port issues no
  event and no receive event wants its bank. It waits at most ``WRITE_WAIT``
  cycles, after which it takes its bank and the transmit port's slot for one
  cycle. An event that it delays meets a bank conflict.
* An ``ARM`` holds the port until its entry is installed or it is refused, so
  a later ``DISARM`` of the same descriptor always finds it. The walker's
  queue read takes the ``ARM`` in a cycle in which no walk is queued and the
  pick's successor is not read from the ``ARM``'s trigger-word SRAM. It waits
  at most ``WRITE_WAIT`` cycles. When forced, it takes the queue read ahead of
  the queued walks, and holds the walker's direct read of its own
  trigger-word SRAM for that cycle (section 7.3). The next command is
  transferred 3 cycles after the ``ARM`` when the walker takes it at once,
  and at most ``WRITE_WAIT`` + 3 cycles after it otherwise.
* A ``DISARM`` takes effect at the edge after its transfer.

One exception to the order of transfer concerns a ``WRITE_COUNTER`` followed
by an ``ARM`` of a descriptor that watches the written counter. An ``ARM``
transferred ``WRITE_WAIT`` + 4 or more cycles after the write sees only the
written value and the updates after it. An ``ARM`` that follows the write
sooner can also count a value from before the write (free) when an event on
that counter was accepted in the four cycles before the ``ARM``'s transfer,
or met a bank conflict. Software that rewrites a counter on which events can
still arrive, and then arms a descriptor that must not see the old value, must
therefore leave ``WRITE_WAIT`` + 4 cycles between the two transfers, where
``WRITE_WAIT`` is the largest value in force since the write's transfer.

Whether an entry is free is decided at the edge at which the ``ARM``'s trigger
word would be installed. An ``ARM`` that finds no free entry is refused: ``REFUSED_ARMS`` counts it,
the ``TABLE_FULL`` flag is set, and the next command is accepted. A full
table therefore never blocks a later command.

5. Event Ports
==============

An event word holds a counter number, an increment and flags.

=========  =====  ============================================================
Field      Bits   Meaning
=========  =====  ============================================================
counter    31:22  counter number, 0 to 1,023
increment  21:6   unsigned amount added to the counter
flags      5:0    completion flags, collected in ``EVENT_FLAGS``
=========  =====  ============================================================

Each event adds its increment to its counter. Counters are 48 bits and wrap
modulo 2^48. Thresholds are compared as unsigned numbers, so software must
rewrite a counter (``WRITE_COUNTER``) before it comes within reach of 2^48.
At 65,535 a cycle, the largest increment, a counter from zero wraps after
about 5 seconds. Counter ``n`` lives in bank ``n[2:0]``. Each bank takes one
operation a cycle, in this order of priority:

1. events from the two ports; two events that want one bank alternate, by one
   pointer for all banks that flips at each such contest, the transmit port
   first after reset,
2. a counter write, which borrows the transmit port's slot,
3. probes from the walker.

A port whose event loses its bank holds the event and takes one more event
into its skid buffer. Its ready is low only while the skid buffer is full. An
event meets a bank conflict when it, or an event ahead of it on its port,
waits for its bank, because it loses a contest with the other port or because
a forced probe or forced counter write takes the bank. ``BANK_CONFLICTS``
counts the cycles in which an event port waits, two in a cycle in which both
ports wait. Two events to one counter in consecutive cycles, or in the same
cycle from both ports, are both added (same-counter bypass).

The ``flags`` of every accepted event are ORed into ``EVENT_FLAGS``, the
transmit port's into bits 5:0 and the receive port's into bits 13:8.

6. Launch Port
==============

A put is 144 bits: ``launch_data[138:128]`` holds the descriptor and
``launch_data[127:0]`` its put fields, as they stand in the put-field SRAM
when the fire is picked. Bits 143:139 are zero. The block holds up to four
puts for the port, and picks a fire only when a place is free for it.
``launch_ready`` may stay low for any time: fired entries then wait, and no
put is lost, repeated or reordered against the order of picking.

7. Trigger Table
================

7.1 Entries
-----------

The armed-trigger table has ``ENTRIES`` entries (32). Each entry is free,
armed, fired or walking. An armed entry holds a descriptor, its two counters
and thresholds, its next link, and a reached flag for each counter.

A counter has reached its threshold when an unsigned value of it at or above
the threshold has been seen since the install. A value is seen when it passes
on an update bus (every counter update of a bank, events and counter writes
alike, carries the counter's full new value), when the install compares the
word with the three cycles of bus updates before it, or when a probe returns
it. A reached flag is held until the entry fires. A threshold of zero is
therefore reached at the first probe.

7.2 Install
-----------

An install loads a descriptor's trigger word into an entry, which is armed
from that edge. The walker then owes one probe for each counter whose flag is
not set. A probe reads the counter through its bank, and its value includes
every earlier update. A probe waits for a cycle in which its bank is idle. It
issues anyway after ``PROBE_WAIT`` cycles (64 after reset), which counts as
a bank conflict for the events it delays. Each side (send or receive) issues
at most one probe a cycle. A side's oldest owed probe goes in the first idle
cycle of its bank, unless the other side's oldest owed probe is older and
wants the same bank (the send probe goes first on equal ages). A side whose
oldest probe does not go issues a probe of another idle bank, taking the
probes of each bank in turn. In the cycle after its oldest probe is dropped
or cancelled, a side issues only such a probe. It is dropped when an update of its
counter is loaded onto a bus at an edge from its install's edge up to the edge
before its issue cycle. An update loaded at the edge that starts its issue
cycle does not drop it (section 10). A probe's value applies only to the
install that it was issued for: a value that returns after its entry was
freed, disarmed, fired or installed again is discarded.

7.3 Fire and chain
------------------

An armed entry fires when both its reached flags are set. It leaves the armed
state at the edge of its fire, so later updates cannot fire it again. One
fired entry is picked each cycle, round-robin, when the launch path has room.
The round-robin pointer starts at entry 0 after reset and moves to one past
the entry picked, so a fire waits at most ``ENTRIES`` - 1 picks. In the
cycle of a forced put-field write, the entries whose descriptors are in the
written put-field SRAM are not picked, the other entries are picked as
usual, and the pointer does not move, so a held entry keeps its turn. A fire
therefore waits at most ``ENTRIES`` - 1 picks and one cycle for each forced
put-field write to its own SRAM during its wait. Release 1.1 paused every
pick in that cycle. This hold is the release 1.2 RTL, and the release 1.3
layouts are built from it, so the bounds of section 8 hold for them. The
release 1.2 layouts are the release 1.1 logic with spare cells, and still
pause every pick (Trigger Engine Specification, section 9). The pick issues the put
of the entry's descriptor and starts the walk: if the
next link is valid, the successor's trigger word is read and installed in the
same entry, otherwise the entry is freed.

The walker reads up to two trigger words a cycle, from two different
trigger-word SRAMs. The direct read takes the successor of the pick in that
cycle. The queue read takes the next queued walk, if any, else a head
``ARM``, and a forced ``ARM`` goes ahead of the queued walks (section 4.3).
The queue read of a queued walk issues unless a command holds its SRAM,
and takes that SRAM ahead of the direct read. The direct read issues unless
a command holds its SRAM or the queue read takes it. A head ``ARM`` that is
not forced yields its SRAM to the direct read. The holds are listed below. A command holds no other SRAM, so
reads of the other seven SRAMs go on in its cycle.

=====================================  =========================================
Command and cycle                      Walker reads held
=====================================  =========================================
``WRITE_LINK``, write cycle            of the SRAM of the link's descriptor
``WRITE_LINK`` forced, read cycle      of the SRAM of the link's descriptor
``WRITE_TRIGGER`` forced               of the SRAM of the written descriptor
``ARM`` forced                         the direct read of the SRAM of the
                                       armed descriptor, which the ``ARM``
                                       reads
=====================================  =========================================

The holds of the fire pick are listed below.

=====================================  =========================================
Command and cycle                      Picks held
=====================================  =========================================
``WRITE_PUT`` forced                   of the entries whose descriptors are in
                                       the written put-field SRAM; the
                                       round-robin pointer stays
Any other                              none
=====================================  =========================================

A walk whose direct read does not issue in the cycle of its pick joins a
queue. Queued walks are read by the queue read, one a cycle, round-robin by
entry: the queue's pointer starts at entry 0 after reset and moves to one
past the entry read. A queued walk whose SRAM is held stays next, and the
pointer does not move, so the walks behind it wait too. A queued walk
therefore waits at most ``ENTRIES`` - 1 reads of other queued walks,
besides the cycles in which its own SRAM or the SRAM of a queued walk ahead
of it is held, and those that a forced ``ARM`` takes. A pick's walk reads its
successor directly whether or not the queue holds a walk, so a walk is late
only when its own trigger-word SRAM is held by a command in the cycle of its
pick, or is taken by the queue read of a walk in the same SRAM. A walk is
queued only after a command's hold, so the second case follows a hold of
the same SRAM. While that SRAM is picked in every cycle, its queue does not
drain, each further hold of it adds a walk, and each walk of it is one cycle
late for every walk queued ahead of it. While any walk is queued, a head
``ARM`` waits its ``WRITE_WAIT`` cycles and is forced. Walks of the other
SRAMs are read in the cycles of their picks throughout. The two reads of a cycle install at the next edge, each
compared with the same three edges of bus history, and never into the same
entry: a walk installs into its own entry and an ``ARM`` into a free one.
Release 1.0 held every walker read in each of the cycles of the table,
whatever SRAM the command addressed. Releases 1.0 to 1.3 read one trigger
word a cycle, a forced ``ARM`` took the walker and the pick of its cycle
joined the queue, and every pick's walk joined a queue that held a walk.
A chain that loops runs until it is
disarmed. ``FIRES`` counts picks and ``LAUNCHES`` counts puts that leave the
port.

7.4 Arm
-------

An ``ARM`` installs its descriptor into the lowest-numbered free entry. A
descriptor may be armed in several entries at once, and each fires on its
own.

7.5 Disarm
----------

A ``DISARM`` of descriptor D acts at the edge after its transfer, on the state
of the table at that edge:

* every entry that holds D, armed, fired or walking, is freed; its waiting
  probes are cancelled, no successor is installed, and a fire of D not yet
  picked is cancelled,
* every walking entry whose successor is D is freed instead of installing D,
* every armed or fired entry whose next link is D has its link cleared: its
  own put still leaves when it fires, and the entry is then freed instead of
  installing D.

A fire of D that was picked before that edge still leaves the port. A
successor installed before that edge is not affected, unless it is D. An
entry whose install falls at that edge counts as walking. A disarm
that matches no entry has no effect. A loop of one or two descriptors
therefore stops at the disarm of any one of them. A longer loop can pass a
disarm of a descriptor that its entry neither holds nor links to at that
edge. Such a loop is stopped by clearing one of its links first
(``WRITE_LINK`` with next valid 0, which ends the chain at that descriptor's
next fire) and then disarming that descriptor, or by disarming each of its
descriptors.

8. Performance
==============

The figures below hold in functional mode with ``launch_ready`` high.

==============================  ================================================
Item                            Value
==============================  ================================================
Event rate                      two events a cycle, to different banks
Launch rate                     one put a cycle
Event to put                    at most 8 cycles (below)
Head arm to install             at most 6 cycles after the walker takes it
==============================  ================================================

The rates hold for a workload in which every probe finds an idle cycle of its
bank in which its side issues no other probe, or is dropped within
``PROBE_WAIT`` cycles, and in which no counter or descriptor write is forced. Each forced probe or forced counter write costs
one event slot. A forced put-field write costs one pick only when every
fired entry is in its put-field SRAM.

The event-to-put latency counts from the edge at which the event port accepts
the event that sets an entry's last missing reached flag, to the edge at which
the put stands on the port with ``launch_valid`` high. It holds for an event
that meets no bank conflict, whose fire has at most two fires picked between
its fire and its pick, that no forced put-field write to its own put-field
SRAM delays, and whose walk meets no conflict on its own trigger-word SRAM
(below). Commands to other trigger-word and put-field SRAMs than the ones
that its walk and its put read do not delay it, forced or not, and neither
does a walk of another SRAM that such a conflict delayed. A forced ``ARM``
delays only a walk of its own trigger-word SRAM, which is a true conflict. A flag set by a probe is not
counted. Releases 1.0 to 1.3 also excluded a put that a forced ``ARM``
delayed, and a walk queued behind a delayed walk (Trigger Engine Design
Review, findings V2 and W1).

A forced put-field write to the put-field SRAM of a fired entry holds its
pick for one cycle and keeps its turn, so the put comes at most one cycle
later for each such write during its wait: at most 9 cycles after its event
for one write, and at most 10 for two, which needs a ``WRITE_WAIT`` of 1.
Forced writes are at least ``WRITE_WAIT`` + 2 cycles apart.

A walk meets a conflict on its own trigger-word SRAM when a command holds
that SRAM in the cycle of its pick (a true conflict, section 7.3, a forced
``ARM`` of a descriptor in that SRAM among them), or when the queue read
takes that SRAM for a queued walk in that cycle. Both are bank conflicts of
the trigger-word SRAM, which reads one word a cycle. The walk is then read
by the queue read in the first cycle in which its SRAM is not held, no
queued walk is ahead of it and no forced ``ARM`` takes the queue read: with
no other walk queued, one cycle later, or two after a forced
``WRITE_LINK``. An
install compares only the bus updates of the three edges before it, so the
late install can miss the update of the completing event, and the entry's
flag is then set by its probe. With the probe's bank idle, the
event-to-put latency of such a walk is 14 + d - k + n, where the read is d
cycles late, the completing event came k cycles after the predecessor's,
and n counts the cycles in which another probe of its side issues while
the bank of one of the walk's probes is idle, whenever k is less than d,
and at most 8 otherwise. The two probes of a walk with both counters in
one bank take that bank in two cycles, which 14 covers. With the walker
otherwise idle, n is 0 and the latency at most 16 cycles. The cases
measured gave 15 cycles behind a forced ``ARM`` and 15 and 16 behind
queued walks, with n of 0 (Trigger Engine Design Review, sections 6 and 8,
W2, A4 and A8, and Trigger Engine Verification, sections 14 and 17). A busy
bank delays the probe further, up to the bound of a forced probe in
section 10.

An install at edge i compares the trigger word with the bus updates loaded at
edges i-3 to i-1, and the entry snoops the bus loaded at edge i onward. The
bound therefore also holds when the completing event arrives while the entry's
predecessor is being walked, provided the predecessor was picked at the edge
after its fire flag, its walk met no true conflict, and no other fire is
picked ahead of the successor. Releases 1.0 to 1.3 also needed the walker
otherwise idle, because a queued walk or a forced ``ARM`` delayed the walk.

9. Register Ring
================

9.1 Ring word
-------------

The ring carries one word per ``ring_clk`` cycle in which ``ring_in_valid`` is
high. A word is laid out as below.

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
response    63     0 for a request, 1 for a response
write       62     1 for a write, 0 for a read
node        61:56  node number; this block is node ``RING_NODE`` (1)
tag         55:48  returned unchanged in the response
address     47:40  register address
status      39:32  0 in a request; the outcome in a response
data        31:0   write data, or read data in a response
==========  =====  ============================================================

The response status codes are listed below.

====  ===============  =======================================================
Code  Name             Meaning
====  ===============  =======================================================
0     ``OK``           done
1     ``CORE_RESET``   the core was in reset; nothing was done
2     ``BUSY``         another request to this node was in progress
3     ``BAD_ADDRESS``  no register at the address; nothing was done
====  ===============  =======================================================

9.2 Node
--------

Every word that is not a request to this node is forwarded unchanged, one
cycle later. A request to this node is taken off the ring, and the slot goes
out empty (``ring_out_valid`` low). The node serves one request at a time
through the crossing to the core. Its response keeps the request's node,
tag, write and address fields, sets bit 63 and the status, and holds the read
data (zero for a write). It goes out in the first empty slot after the access
completes: a cycle whose ``ring_in_valid`` is low. A request to this node
that arrives while another is in progress, up to the cycle in which that
one's response is sent, is answered in its own slot, one cycle later, with
status ``BUSY``. A request that arrives while the core is in reset is answered
the same way with ``CORE_RESET``, which takes priority over ``BUSY``. The data
field of every error response is zero. A response waits for an empty slot, so
the ring must carry an empty slot at least once in every 64 cycles.

9.3 Registers
-------------

The registers are 32 bits and are listed below. Counters wrap and are cleared
by a write of any value.

=======  ==================  ====  ============================================
Address  Name                Type  Content
=======  ==================  ====  ============================================
0x00     ``ID``              RO    0x54524745
0x01     ``CONFIG``          RW    6:0 ``PROBE_WAIT`` (64); 12:8
                                   ``WRITE_WAIT`` (16), the wait bound of
                                   section 4.3; 0 in a field means 128 or 32;
                                   a new value applies from the next cycle, to
                                   the age that a wait has reached
0x02     ``STATUS``          RO    0 sweep done; 1 ``TABLE_FULL`` (sticky,
                                   cleared by a write to ``REFUSED_ARMS``);
                                   13:8 entries that are not free (armed,
                                   fired or walking)
0x03     ``REFUSED_ARMS``    CNT   arms refused on a full table
0x04     ``BAD_COMMANDS``    CNT   bad commands
0x05     ``FIRES``           CNT   fires picked
0x06     ``LAUNCHES``        CNT   puts transferred on the launch port
0x07     ``BANK_CONFLICTS``  CNT   event port cycles lost to bank conflicts
0x08     ``EVENT_FLAGS``     W1C   5:0 transmit flags, 13:8 receive flags
=======  ==================  ====  ============================================

Bits that the table does not name read 0, and writes to them are ignored. A
write to an RO register is done with status ``OK`` and changes nothing. When
a write and an update meet on one register in one cycle, the write acts first
and the update then: a counter cleared in the cycle of an increment reads 1, a
flag set in the cycle of its clear stays set, and a refusal in the cycle of
the write to ``REFUSED_ARMS`` leaves ``TABLE_FULL`` set.

10. Ordering Rules
==================

Where requests meet on one address or resource, the outcome is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Back-to-back events to one counter
     - Both increments are added; each bus update carries the running sum.
   * - Events from both ports to one counter in one cycle
     - They alternate in the bank; both are added.
   * - Counter write and event to one counter
     - They apply in the order in which they win the bank. The final value is
       the written value plus the increments of the events that won the bank
       after the write. The order is free for an event accepted between the
       write's transfer and ``WRITE_WAIT`` + 4 cycles after it, and for the
       last two events that each port accepted before the write's transfer,
       which a forced write can pass while they wait for the bank.
   * - Counter write that lowers a watched counter
     - A reached flag already set stays set. An ``ARM`` counts the old value
       only as section 4.3 allows. Whether a successor installed in the three
       cycles after the write's bus update counts it is free.
   * - Forced probe and counter write on one bank
     - The probe reads the value before or after the write (free); either
       value is seen under the rule of section 7.1.
   * - Update in the cycle of an install
     - The install compares with the last three cycles of bus updates and the
       entry snoops the bus from the install edge, so the update is seen.
   * - Probe that finds the threshold already met
     - The reached flag is set when the probe returns.
   * - Both counters of an entry in one bank
     - The two probes take two cycles of that bank.
   * - One counter watched by several entries
     - Every entry sees every update and may fire in the same cycle; the pick
       takes them one a cycle, round-robin.
   * - Update of a fired entry's counters before its successor's install
     - The fired entry does not fire again. The successor sees the update
       only if it falls in the three cycles before its install or after it;
       otherwise its probe reads the value.
   * - Late probe (issued after ``PROBE_WAIT``)
     - Its value is used; it delays an event by one cycle.
   * - Dropped probe (an update of its counter loaded before its issue cycle)
     - Its value is not needed; no probe issues.
   * - Probe of a disarmed or reinstalled entry
     - Discarded; the new descriptor's flags are set only by its own probes
       and updates.
   * - ``WRITE_TRIGGER`` or ``WRITE_LINK`` to an armed descriptor
     - The armed entry keeps its copy. The new word applies at the next
       install of that descriptor.
   * - ``WRITE_LINK`` against a walker read of the same descriptor
     - The walker's read comes wholly before or wholly after the read and
       write of the link; it never sees a partial word.
   * - ``WRITE_PUT`` to a descriptor being launched
     - A put picked before the write reaches the SRAM carries the old fields,
       one picked after it the new ones. The write reaches the SRAM within
       ``WRITE_WAIT`` + 2 cycles of its transfer, so a put picked in that
       window may carry either.
   * - ``ARM`` on a full table
     - Refused and counted; ``TABLE_FULL`` is set; the port goes on.
   * - ``DISARM`` of an armed, fired or walking entry
     - Section 7.5.
   * - Fires due in one cycle
     - Leave in round-robin order of entries, one a cycle; a fire that falls
       due later can leave between them.
   * - ``ARM`` and ``DISARM`` of one descriptor
     - The ``ARM`` holds the port until its install, so the ``DISARM`` frees
       the installed entry.
   * - ``DISARM`` in the cycle of a pick of its descriptor
     - Decided by the state at the edge after the transfer: a pick before
       that edge leaves the port, and a pick at that edge is cancelled.
   * - ``DISARM`` of a descriptor whose ``ARM`` is taken but not installed
     - The ``ARM`` still holds the port, so the ``DISARM`` is not yet
       accepted and finds the installed entry.
   * - Forced counter write and forced probe on one bank in one cycle
     - The write goes first. Each side (send or receive) issues its forced
       probes one a cycle, oldest first, and when the two sides' next forced
       probes want one bank the older goes, the send probe first within one
       install. A forced probe therefore issues at most 1 + n cycles after
       the first cycle of its last forced stretch, which is ``PROBE_WAIT`` +
       1 + n cycles after its install while ``PROBE_WAIT`` is unchanged. n
       counts the forced counter writes during its wait and the probes of
       either side, installed at or before its install edge, that issue, are
       dropped or are cancelled during its wait.
   * - Waiting probes of an entry that fires
     - Cancelled at the fire.
   * - Update of a probe's counter loaded at the edge that starts its issue
       cycle
     - The probe issues. A forced probe takes its bank for that cycle, so an
       event waiting for that bank meets a bank conflict. The probe's value
       includes that update and every earlier one, and is used under section
       7.2. Every value it can return is on a bus by then, so it never sets a
       reached flag that the bus has not already set.
   * - Probe result in the cycle of a new install of its entry
     - Discarded.
   * - Ring request during a core reset, or pending when it arrives
     - Answered with ``CORE_RESET``.
   * - Ring reset during a request
     - No response; a write may or may not take effect.

11. Reset and Crossing Hazards
==============================

The ring node reaches the core's registers by a request and acknowledge
handshake. The request toggle passes two stages into the core. The
acknowledge toggle passes four stages and a register into the ring domain,
two more than the three stages of the core reset's synchronizer there, and a
core reset seen in the same ring cycle as an acknowledge takes priority. The
node therefore never answers ``OK`` with an acknowledge that the reset
cleared, even when the first stage of either synchronizer takes an extra
edge. Both toggles and the core's
seen register are held in reset while either domain is in reset, so neither
reset alone starts a transfer. The held request and response words have no
reset.

12. Scan
========

Every flop is a scan flop, in 16 chains. Chains 0 to 14 are on ``clk`` and
chain 15 on ``ring_clk``. In shift mode ``scan_en`` is 1, both clocks run at
10 ns, and chain ``i`` shifts from ``scan_in[i]`` to ``scan_out[i]``. The
chains invert where the scan flop has only an inverted output, so a shift
test compares a known pattern with its image. In functional mode ``scan_en``
is 0 and ``scan_out`` has no meaning.
