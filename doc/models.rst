==============================
Trigger Engine Ordering Models
==============================

1. Design
=========

Three Murphi models check the ordering rules of the trigger engine before
the RTL of the table, walker and counter banks is written. The message model
(``model/message.m``) holds the banks, the armed-trigger table, the walker and
the launch queue as actors that exchange messages after any delay. The cycle
model (``model/cycle.m``) holds one counter bank and one entry, edge by edge,
with the pipeline of the Trigger Engine Specification, section 5, and only
the stalls and bypasses stated there. The probe model (``model/probe.m``)
holds the probe issue of two entries on two counter banks, edge by edge,
without counter values (section 4.7). The models check the rules of the
Trigger Engine Interface Specification, sections 4, 5, 7 and 10. ``make
model`` runs them with Rumur, outside CI.

The cycle model also holds the trigger-word and put-field SRAMs of the chain,
the walker of release 1.4 with its second read and the holds of release 1.1
(section 4.2), the put-field hold of release 1.2 (section 4.4) and the pick
that a ``DISARM`` cancels at its edge (section 4.6). It runs in two
configurations. The counter check has counter writes, and the walker check
has descriptor writes, arms into other entries and the picks and walks of
other entries. The probe model holds the probe issue of release 1.7, which
the Trigger Engine Specification, section 13.2, describes and the Trigger
Engine Interface Specification, sections 7.2 and 10, states.

Each model has a constant ``PLAN_RULES`` that selects the earlier rules of the
Trigger Engine Architecture, section 4: probes without an install tag, a
disarm that frees only armed entries, no history compare at install and a
counter write that waits without bound. ``make model`` requires each model to
pass with the specification's rules and to fail with the earlier ones on a
named property, so that every run also shows that the checks can fail. The
walker check must also fail with the walker hold of release 1.0
(``RELEASE_1_0_HOLD``), with the put-field hold of release 1.1
(``RELEASE_1_1_PUT_HOLD``) and with the one-read walker and forced ``ARM`` of
releases 1.0 to 1.2 (``RELEASE_1_2_ARM``), and the counter check with the
pick of release 1.4 (``RELEASE_1_4_PICK``). The probe model has no earlier
rules of the architecture. It must pass with the rules of release 1.7 and
fail with each rule of release 1.4 and with each withdrawn rule or wording
that section 4.7 lists.

2. Properties
=============

The properties are listed below. A property is an invariant, an assertion in
a rule, or the deadlock check of the checker.

=============================================  ============  ==============
Property                                       Message       Cycle
=============================================  ============  ==============
A reached flag rests on a value of its         invariant     invariant
counter seen since the install's window
opened
A threshold that is met gets reached           when quiet    within
                                                             PROBE_WAIT + 6
An entry fires once per install                by state      by state
Every pick issues one put, in order            assertion     not modelled
Put within 8 cycles of the completing event    not modelled  assertion
A counter equals the sum of its increments     by state      assertion at
since its last write                                         the accumulate
No put of a descriptor disarmed before its     assertion     assertion
pick, and no install of one disarmed before
it
No pick of a descriptor whose ``DISARM`` acts  not modelled  error
at the pick edge
A probe result that its install did not        error         error
issue
A walk is read in its pick cycle unless a      not modelled  error
command holds its SRAM or the queue read                     (walker check)
takes it
A queued walk is read in the first cycle in    not modelled  error
which no command holds its SRAM, unless a                    (walker check)
forced ``ARM`` or a queued walk ahead of it
takes the queue read
No two walker reads of one SRAM in a cycle     not modelled  assertion
No walker read of a trigger-word SRAM that a   not modelled  assertion
descriptor write holds or takes                              (walker check)
A pick waits only for a forced put-field       not modelled  assertion
write to its own SRAM                                        (walker check)
No pick reads a put-field SRAM that a forced   not modelled  assertion
write takes                                                  (walker check)
Deadlock and waits                             no successor  counter and
                                               unless quiet  descriptor
                                                             write
                                                             WRITE_WAIT,
                                                             probe
                                                             PROBE_WAIT + 2,
                                                             arm 6 cycles
=============================================  ============  ==============

The window of an install opens at the transfer of its ``ARM``. For a walk it
opens at the bus word loaded at the edge before its predecessor's fire flag,
which is the oldest word that the install compares. A value is in the window
when the bank applied it after the window opened, or when it was the
counter's value then. The message model also counts a value still travelling
to the table, because its queues have no fixed latency. "Quiet" means that no
command, bank word, probe, fire, walk or put is pending. For a walk that
meets a conflict on its own SRAM at its pick, or whose pick a forced
put-field write pauses, the window opens at the bus word loaded two edges
before its read (D12, D14). A conflict on its own SRAM is a command's hold
of that SRAM or the queue read of a walk in it, as in the Interface
Specification, section 8. A walk that joins the queue without such a
conflict, which only the older rules allow, keeps the window of its pick, so
its put is still checked against the 8-cycle bound (D17).

A late read that the two walker properties above do not allow stops the run
with the cause of the delay, as listed below. ``make model`` expects the
first two from the older rules (section 4.2). The last comes from the first
draft of the release 1.4 rule (section 5).

===============================================  ==============================
Cause of the late read                           Message
===============================================  ==============================
A descriptor write holds the other SRAM, for a   walk delayed by a hold on
pick or a queued walk                            another SRAM
A forced ``ARM`` of the other SRAM takes the     walk delayed by a forced arm
walker from a pick                               of another SRAM
The queue holds a walk, for a pick               walk queued behind a delayed
                                                 walk
The direct read takes the SRAM of a queued walk  queued walk not read with its
                                                 SRAM free
===============================================  ==============================

The walker check must reach each of the cases below, and a case that is not
reached fails the run:

* a pick read past a queued walk of another entry held on its own SRAM,
* a pick while the queue holds a walk of another entry,
* a walk read while a command holds the other SRAM,
* a walk held on its own SRAM,
* a pick beside a forced ``ARM`` of the other SRAM,
* a walk held by a forced ``ARM`` of its own SRAM,
* a queued walk read beside a direct read,
* a pick of this entry whose SRAM the queue read takes,
* an ``ARM`` read beside a direct read,
* a pick paused by a forced put-field write to its own SRAM,
* a pick of this entry, and one of another entry, while a forced put-field
  write takes the other SRAM,
* a pick of another entry in the cycle in which a ``DISARM`` cancels the
  pick of this entry.

Both checks must also reach a probe that issues in the cycle of its
counter's bus word (section 4.3), and a pick that a ``DISARM`` cancels at
its edge (section 4.6). The counter check must reach a probe that issues
while a counter write waits for the transmit port's bus slot (section 4.3).

3. Message Model
================

The message model has the sizes listed below. The two descriptors form a chain
or a loop, chosen by the start state. D0 waits for counters 0 and 1 at 1, and
D1 waits for the same counters the other way round at 2, so that a probe
result taken by the wrong install compares the wrong counter.

==========================  ==================================================
Item                        Size
==========================  ==================================================
Counters                    2, each in its own bank, values 0 to 2
Events                      add 1, any time, until a counter is at 2
Commands                    3 in a run: ``WRITE_COUNTER`` (to 0), ``ARM`` and
                            ``DISARM`` of either descriptor
Entries                     2
Bank queues                 2 words each, updates and probe results in order
Launch queue                2 puts, taken at any time
Install tag                 3 values
==========================  ==================================================

The messages are listed below with what receives them.

=====================  ======================================================
Message                Effect
=====================  ======================================================
Event                  the bank adds 1 and queues an update to the table
Counter write          the bank sets 0 and queues an update
Arm                    the walker, when no entry is walking, installs the
                       lowest free entry or refuses the arm
Install                loads the entry, arms it, owes a probe per counter
Probe                  the bank queues its counter's value for the walker
Update                 every armed entry compares, waiting probes of the
                       counter are dropped, an entry with both flags fires
Fire                   the pick queues the put and starts the walk, or frees
                       the entry at a chain end
Disarm                 the rules of the Interface Specification, section
                       7.5, at once
Put                    leaves the launch queue
=====================  ======================================================

A probe result can wait in its queue without bound in this model, so the tag
needs three values. With two, a result returns two installs later and is
taken as current. In the cycle model one bit is enough.

4. Cycle Models
===============

4.1 Pipeline and Sizes
----------------------

The cycle model has one bank that holds both counters of the entry, which is
the case in which its two probes compete for the bank. Its descriptors are
those of the message model. The stages of an
operation are listed below. Edge 0 is the edge at which an event port accepts
the event.

=====  ================================================================
Edge   Register
=====  ================================================================
1      bank read address (arbitration); the read misses the write-back
       of this edge
2      accumulate, with bypass from the operations one and two ahead
3      bus word at the table, write-back, probe result at the walker
4      fire flag (and reached flags from bus words and probe results)
5      pick and put-field read, successor's trigger word read
6      put at the launch port, successor installed and compared with the
       bus words of edges 3 to 5
=====  ================================================================

An ``ARM`` is taken one edge after its transfer when the walker is idle and
is installed at the next edge. A ``DISARM`` takes effect one edge after its
transfer. Up to release 1.1 the model installed one edge later than this
(section 4.5). The model holds the sizes below.

==========================  ==================================================
Item                        Size
==========================  ==================================================
Counters                    2, values 0 to 2
Transmit port               event of 1 to either counter, or an event for
                            another bank (only while a counter write waits)
Receive port                event of 1 to either counter
Commands                    the head ``ARM`` of D0 at edge 0, then 2 more
``PROBE_WAIT``              2 cycles (64 in the block)
``WRITE_WAIT``              2 cycles (16 in the block)
Install tag                 1 bit
``launch_ready``            high
==========================  ==================================================

A port takes an event only when its register was free before the edge, so one
port gives at most one event every other cycle. Two ports still keep the bank
busy in every cycle.

4.2 Walker Reads and Holds
--------------------------

The walker reads up to two trigger words a cycle, from different trigger-word
SRAMs, by the release 1.4 rule (Trigger Engine Interface Specification,
sections 4.3 and 7.3). The direct read takes the successor of the pick of
the cycle. Beside it, the queue read takes a forced ``ARM``, else the next
queued walk, round-robin by entry, else a head ``ARM``. D0 lies in
trigger-word SRAM 0 and D1 in SRAM 1, so one bit stands for
``descriptor[2:0]``. A ``WRITE_TRIGGER`` or ``WRITE_LINK`` of the model
addresses a descriptor outside the chain in either SRAM and writes the word
that it already holds, so it changes only the timing of the walker. Walks of
other entries are known only by the SRAM of their successor. Such a walk is
read or joins the queue, and its install is not modelled.

The holds are those of release 1.1 with the forced ``ARM`` added. Each holds
only reads of the command's own SRAM, in the cycles listed below.

=================================  ============================================
Command and cycle                  Reads held
=================================  ============================================
``WRITE_LINK``, write cycle        both reads of the link's SRAM
``WRITE_LINK`` forced, read cycle  both reads of the link's SRAM
``WRITE_TRIGGER`` forced           both reads of the written descriptor's SRAM
``ARM`` forced                     the direct read of the ``ARM``'s SRAM, and
                                   the queue read, which the ``ARM`` takes
=================================  ============================================

The queue read of a queued walk takes its SRAM ahead of the direct read,
unless a command holds that SRAM. The queue head is chosen round-robin, and
a head that is held stays next, so no queued walk passes it (D10). The
direct read issues unless a command holds its SRAM or the queue read takes
it. Otherwise the pick's walk joins the queue, and either case is a
conflict on its own SRAM, as the Interface Specification, section 8, counts
it. A pick of any other SRAM is read in its pick cycle, whatever the queue
holds. An ``ARM`` that is not forced is read only with the queue empty and
its SRAM free of the direct read. A descriptor write that is not forced
waits for a cycle in which neither read uses its SRAM. A walk of this entry
and an ``ARM`` into another entry can be installed at one edge.

A walk that joins the queue on a conflict of its own SRAM may be late, and
the window of its install opens again at its read (D12). A copy of the model
that reports a pick whose SRAM the queue read takes as a late read stops on
a walk queued behind a delayed walk (section 5).

The rule as first specified let the direct read win the SRAM. A queued walk
then waited for every pick of its SRAM, and a walk queued behind a forced
``ARM`` could stay in the queue while picks of its SRAM went on (C13, and
finding A1 of the Trigger Engine Design Review, section 8). The model no
longer holds that rule. A copy with the direct read first stops on a queued
walk not read with its SRAM free (section 5).

An ``ARM`` waits in the command register until the walker reads it. In the
walker check an ``ARM`` that finds this entry taken is read into another
entry, whose install is not modelled, so that a forced ``ARM`` can meet a
pick of this entry. Its wait counts every cycle in which it is not read, and
after ``WRITE_WAIT`` such cycles it is forced (D13, D16). With the release
1.4 rule only a direct read of its own SRAM or a queued walk keeps an ``ARM``
waiting, so a forced ``ARM`` meets a pick of this entry only after a cycle in
which a pick of another entry read the ``ARM``'s SRAM or the queue held a
walk. A pick queued behind a delayed walk, which only the older rule gives,
needs one queued walk of another entry, delayed by a forced ``ARM`` or a
descriptor write of its SRAM. The sizes of the release 1.2 walker check reach
both cases, so no size was added.

Each switch below puts back one older rule and keeps the other rules of
release 1.4, so that each expected failure shows one rule.

========================  ==================================  ================
Switch                    Rule put back                       Expected failure
========================  ==================================  ================
``RELEASE_1_0_HOLD``      a descriptor write holds the reads  walk delayed by
                          of both SRAMs (release 1.0)         a hold on
                                                              another SRAM
``RELEASE_1_1_PUT_HOLD``  a forced ``WRITE_PUT`` pauses       pick delayed by
                          every pick (release 1.1)            a forced
                                                              put-field write
                                                              to another SRAM
``RELEASE_1_2_ARM``       one read a cycle, queued walks      walk delayed by
                          first, then the pick, then an       a forced arm of
                          ``ARM``. A forced ``ARM`` takes     another SRAM
                          the walker, and every pick joins
                          the queue while it holds a walk
                          (releases 1.0 to 1.2)
========================  ==================================  ================

Up to release 1.3 ``RELEASE_1_0_HOLD`` ran on the one-read walker of release
1.1. It now runs on the walker of release 1.4, in which a hold of the other
SRAM is the only cause of a late read without a conflict on the walk's own
SRAM, and it fails on the same message.

The counter check keeps the commands of section 4.1. The walker check
(``WALKER_CHECK``) takes descriptor writes, arms into other entries and
picks of other entries in place of counter writes, because the state space
does not allow both in one run. The sizes that differ are listed below.

==========================  ===================  ============================
Item                        Counter check        Walker check
==========================  ===================  ============================
Commands after the head     ``WRITE_COUNTER``,   ``WRITE_TRIGGER``,
``ARM`` (2 in a run)        ``ARM``, ``DISARM``  ``WRITE_LINK``,
                                                 ``WRITE_PUT``, ``ARM``,
                                                 ``DISARM``, to either SRAM
Picks of other entries      none                 2 in a run, never in the
                                                 cycle of this entry's pick
                                                 or of a command's transfer
Queued walks of other       none                 1
entries
``ARM`` that finds this     refused at once      read into another entry
entry taken
``WRITE_WAIT``              2 cycles             1 cycle
``PROBE_WAIT``              2 cycles             2 cycles
==========================  ===================  ============================

``WRITE_WAIT`` is 1 in the walker check because the walker seldom reads one
SRAM in two cycles running, and a descriptor write or ``ARM`` would
otherwise not be forced within the run.

4.3 Probe Issue
---------------

Finding U6 of the Trigger Engine Design Review Record, section 5, showed that
the model dropped a probe that the hardware issues, and offered a probe one
cycle earlier after its install than the hardware does. The model now
follows the Interface Specification, section 7.2. A probe is offered from
the cycle after its install, because the walker chooses a probe one cycle
before it offers it. It issues in a cycle in which its bank is idle, or when
forced after ``PROBE_WAIT`` cycles. A bus update of its counter loaded at an
edge from the install's edge up to the edge before its issue cycle drops it.
An update loaded at the edge that starts its issue cycle does not, because
the entry clears its owed probe one edge later.

The bank is idle when no event wants it and no counter write issues in it.
A counter write that waits for the transmit port's bus slot leaves its bank
to probes (D23, and finding Q7 of the Trigger Engine Design Review, section
11).

Forced probes go oldest first, the send probe on equal ages. The two probes
of the model's one entry come from one install, so they always have equal
ages and the send probe goes first. The cycle model therefore cannot tell
the probe rules of release 1.4 from the repaired ones, which need two
entries and two banks. The probe model holds them (section 4.7).

4.4 Put-Field Hold
------------------

In release 1.1 a forced ``WRITE_PUT`` pauses every pick in its cycle. In the
release 1.2 draft it pauses only the picks whose put read is in the put-field
SRAM that it addresses (descriptor bits 2:0). Picks of the other SRAMs go on,
and the write is granted in its forced cycle. The walker check holds the
release 1.2 rule, and ``RELEASE_1_1_PUT_HOLD`` pauses every pick instead.

The put fields of D0 lie in put-field SRAM 0 and those of D1 in SRAM 1. A
``WRITE_PUT`` addresses a descriptor outside the chain in either SRAM. It
waits for a cycle in which no pick reads its SRAM, and is forced after
``WRITE_WAIT`` cycles. A pick of another entry names the put-field SRAM of its
descriptor as well as the trigger-word SRAM of its successor. A fire of
another entry whose SRAM a forced write holds is left to be picked in a later
cycle, because the fires of other entries are inputs of the model.

A paused pick of this entry keeps it fired for one more cycle. Its put is
left out of the 8-cycle bound, as in the Interface Specification, section 8.
Its walk is read one edge later, so the window of the successor opens again
as for a queued walk (D14). The walker check asserts that a paused pick has a
forced put-field write to its own SRAM, and that no pick reads the SRAM that
a forced put-field write takes.

4.5 Install Edge
----------------

Up to release 1.1 the model gave the successor's read a second cycle and
installed it at edge 7, with the history of the bus words of edges 4 to 6.
The RTL installs one edge earlier. The trigger-word SRAM returns its word in
the cycle after the read, and ``install_select`` is asserted in that cycle
from ``stage_valid``. The install compares the live bus and its two delayed
copies (``bus0_delay1``, ``bus0_delay2`` and those of bus 1), which hold the
words loaded at the three edges before the install. The model now installs
at the edge after the read, for a walk and for an ``ARM``, so its history
window moved one edge earlier, to the edges that the Interface Specification,
section 8, gives.

The edges were read from a waveform of the testbench on the release 1.1 RTL,
for a head descriptor 8 that waits for counters 0 and 1 and links to
descriptor 9, which waits for counters 2 and 3. Edge 0 is the edge at which
both ports accept the head's events. The waveform signals at each edge are
listed below.

====  ===========================================  ==========================
Edge  Waveform                                     Step
====  ===========================================  ==========================
0     ``tx_event_valid``, ``rx_event_valid`` and   head's events accepted
      ready, counters 0 and 1
1     the same, counters 2 and 3                   successor's events
                                                   accepted
3     ``bus0_valid``, ``bus1_valid``, counters 0   head's bus words
      and 1 at 1
4     counters 2 and 3 at 1 on both buses,         successor's bus words,
      ``entry_fired``                              head's fire flag
5     ``pick_valid`` for descriptor 8,             pick, put-field and
      ``trigger_read_request`` for descriptor 9,   trigger-word reads
      then ``stage_valid`` and ``entry_reading``
6     ``install_select``, ``send_history_hit``     successor installed from
      bit 1 and ``recv_history_hit`` bit 4         the words of edge 4 and
      (``bus0_delay1``, ``bus1_delay1``), then     fired at once, head's put
      ``entry_fired`` and ``launch_valid``         at the port
7     ``pick_valid`` for descriptor 9              successor picked
8     ``launch_valid``                             successor's put, 7 cycles
                                                   after its events
====  ===========================================  ==========================

Three more cases of the same run fix the ends of the window. A successor
event accepted at edge 0 is loaded at edge 3, found in ``bus0_delay2`` and
``bus1_delay2`` at the install, and its put stands 8 cycles after it. An event accepted one edge
earlier is loaded at edge 2, which the install does not compare, so the flag
waits for its probe and the put stands 14 cycles after the event (C7). An
event whose bus word is loaded at edge 6 is taken by the entry's own compare
at edge 7, and its put stands 6 cycles after it.

4.6 Pick at the Edge of a ``DISARM``
------------------------------------

A ``DISARM`` in the command register acts at the next edge. The picker
masks the fire of every entry whose descriptor that ``DISARM`` names, so the
fire is not picked in that cycle, and neither its put-field read nor its
walk read is made (D6). The walker and the put-field SRAM are then free for
other reads, and a fire of another entry can be picked in that cycle (D11).
A ``DISARM`` of the successor does not mask the pick: the put leaves and no
successor is installed, as section 7.5 of the Interface Specification says.

The release 1.4 picker took the fire in that cycle, so its put left.
``RELEASE_1_4_PICK`` puts that pick back, and the counter check stops on a
pick of a descriptor whose ``DISARM`` acts at its edge (C17).

4.7 Probe Model
---------------

The probe model holds the probe issue of release 1.7 for two entries on two
counter banks, edge by edge. A probe is known only by its entry, its side
(send or receive) and its bank, and the model checks when it issues, not
what it reads. Each cycle the inputs name the banks that events take and,
while a counter write waits, whether the transmit port holds an event,
which keeps the write from its bus slot. Each edge takes one of the inputs
listed below.

* A ``WRITE_COUNTER`` to either bank, when none waits.
* An update of an owed probe's counter, which drops it.
* A fire or ``DISARM`` of an entry, which cancels its owed probes and frees
  it. A freed entry can be installed again from the next edge, where the
  block needs two (D25).
* One install, or two at one edge, into the lowest free entries. An install
  owes a send probe, a receive probe or both, each in either bank.

An event that no probe or counter write of its bank can meet is left out,
since it changes nothing. The transmit port's event can be an event of such
a bank. The sizes are listed below.

==========================  ==================================================
Item                        Size
==========================  ==================================================
Entries                     2
Counter banks               2
``PROBE_WAIT``              3 cycles (64 in the block)
``WRITE_WAIT``              1 cycle (16 in the block)
Installs at one edge        up to 2, with equal ages
Ages                        the order of installs, and the age up to
                            ``PROBE_WAIT``
==========================  ==================================================

``PROBE_WAIT`` is 3 because with 2 an older offer is already forced in the
first cycle in which a younger one is offered, so two offers of different
ages would never meet on an idle bank.

The rules of release 1.7 are held as listed below. The model counts ages as
an order of installs, which is exact while the block's 8-bit ages do not
saturate.

===========================  =================================================
Item                         Rule
===========================  =================================================
Offer of a side              Its oldest owed probe, the lower entry on equal
                             ages. It stays until it issues or is no longer
                             owed. The oldest owed probe other than the
                             offer, found in that cycle, is the offer from
                             the next edge
Cycle without an offer       The cycle after the offer is dropped or
                             cancelled, or after an edge at which the probe
                             chosen to follow the offer leaves as it becomes
                             the offer (G3 of the Trigger Engine Design
                             Review, section 12, open in release 1.7)
Forced offer                 Forced from the cycle in which its age reaches
                             ``PROBE_WAIT``, and issues only while it is
                             owed (D22)
Forced issue                 A forced counter write takes its bank first and
                             holds a forced offer of that bank. Of two forced
                             offers on one bank the older goes, the send
                             probe on equal ages. A forced offer takes its
                             bank ahead of events
Idle bank                    No event, no counter write that issues and no
                             forced probe takes it. A counter write that
                             waits leaves its bank idle (D23)
Offer in an idle bank        An offer that is not forced goes if its bank is
                             idle. Of two offers for one idle bank the older
                             goes, the send probe on equal ages
Candidate                    One a bank and side. It stays until it issues or
                             is no longer owed, and issues only while its
                             entry owes a probe of its side in that bank
                             (D21). The next is the first owed probe of its
                             bank and side in entry order after the last
                             candidate that the side issued
Issue of a candidate         A side whose offer does not go, or that has no
                             offer, takes the candidate of an idle bank,
                             either bank first (D24). It never takes the bank
                             of the other side's offer, and the receive side
                             takes a bank that the send side left
Counter write                Granted when no event or forced probe takes its
                             bank and the transmit port holds no event, and
                             forced after ``WRITE_WAIT`` cycles. The next one
                             comes two edges after the grant
===========================  =================================================

The properties are listed below with the message that stops the run. A
probe leaves at an edge when it issued in the cycle before, or is dropped or
cancelled at that edge.

==============================================  ==============================
Property                                        Message
==============================================  ==============================
A forced probe waits only for a forced counter  forced probe waits behind a
write of its bank, the older forced offer of    younger forced probe, or
the other side on its bank, or an older probe   forced probe waits with no
of its side that is owed or left at the edge    older probe ahead of it
A side's oldest probe, installed at an earlier  oldest probe of a side passed
edge, goes in an idle cycle of its bank,        over in an idle cycle of its
unless the other side's oldest probe is older   bank
(the send probe on equal ages) and wants that
bank, or the side has no offer and an older
probe of its side left at the edge
A side that issues no probe leaves no idle      idle bank left unused by a
bank in which it owes a probe installed at an   probe of its side
earlier edge, unless the other side's offer or
(for the receive side) the send side takes it,
or a probe of that bank and side left at the
edge
A forced probe issues at most 1 + n cycles      forced probe held past
after its first forced cycle (below)            PROBE_WAIT + 1 + n
Only an owed probe issues                       probe issued that its entry
                                                no longer owes
A probe takes the bank of its counter           probe issued to a bank other
                                                than that of its counter
One operation a bank in a cycle                 two probes of one bank in a
                                                cycle, probe in a bank that
                                                another operation takes,
                                                probe in the bank of a
                                                forced counter write
==============================================  ==============================

The bound is that of the Interface Specification, section 10. n counts the
forced counter writes of every bank and the probes of either side installed
at or before its install edge that issue, are dropped or are cancelled in
the cycles in which it is forced. ``PROBE_WAIT`` does not change, so the
first forced cycle is ``PROBE_WAIT`` cycles after the install. The model
checks the bound at the issue. The earlier wording of section 10, in which n
counted only the forced writes of its bank and the older probes of its bank,
its side or its install, does not hold (C14). Without the 1 the bound holds
with two entries and fails with three, on a cycle without an offer (section
5).

The model must reach each of the cases below:

* an older forced receive probe ahead of a forced send probe on one bank,
* an older receive offer ahead of a send offer on an idle bank,
* a probe in an idle bank while the forced offer of its side waits,
* a probe of a side whose offer left at the last edge,
* a probe in the bank of a waiting counter write,
* a forced probe that waits for a forced counter write,
* an idle bank left for one cycle after its candidate left,
* an offer that is no longer owed,
* a candidate chosen after the side's last candidate, past a lower entry
  that owes a probe of its bank and side.

Each switch below puts back one rule of release 1.4, or one rule or wording
that release 1.7 withdrew, and keeps the other rules. A withdrawn rule is
kept as a switch only where a check of the model fails on it.

=============================  ============================  =================
Switch                         Rule put back                 Expected failure
=============================  ============================  =================
``RELEASE_1_4_PROBE_ORDER``    forced probes by lowest       forced probe
                               entry, and a forced send      waits behind a
                               probe ahead of a forced       younger forced
                               receive probe of its bank     probe (C18)
``RELEASE_1_4_PROBE_ISSUE``    one offer a side a cycle,     idle bank left
                               forced first, else round-     unused by a
                               robin, issued only in an      probe of its side
                               idle bank, and a receive      (C19)
                               offer yields to the send
                               offer of its bank
``EARLIER_PROBE_BOUND``        the earlier wording of the    forced probe held
                               bound of the Interface        past PROBE_WAIT +
                               Specification, section 10,    1 + n of its bank
                               counted from the install      and side (C14)
``PLAN_CANDIDATE``             the repair plan's candidate,  probe issued to a
                               which gives way at every      bank other than
                               edge to the lowest-numbered   that of its
                               other owed probe of its bank  counter (C15)
                               and side, stays when there
                               is none and is checked
                               against the owed flag alone
``OFFER_OWED_UNCHECKED``       a forced offer issued in the  probe issued that
                               cycle after it stops being    its entry no
                               owed, as the repair plan      longer owes (C16)
                               words it
``SEND_SIDE_FIRST``            the send side takes an idle   oldest probe of a
                               bank, by its offer or a       side passed over
                               candidate, before the         in an idle cycle
                               receive side's offer, as the  of its bank (C20)
                               revised design did before
                               finding G2
``WRITE_KEEPS_BANK``           a counter write that waits    idle bank left
                               keeps its bank from probes,   unused by a
                               as the repair plan and the    probe of its side
                               1.4 intake do                 (C21)
=============================  ============================  =================

The plan's candidate fails through the stale candidate and its owed check.
Its other half, giving way at every edge, fails no check of the model when
the candidate is checked against its bank as well (section 5), because the
starvation that it causes (Q1 of the design review, section 11) needs more
than two probes of one bank and side.

5. Results
==========

The results below are from one run of ``make -B model`` with Rumur
v2025.02.02 on two threads, with the release 1.4 walker of section 4.2, the
pick of section 4.6 and the probe model of section 4.7. A run that must fail
stops at its first counterexample, after a number of states that varies from
run to run with two threads. The whole run took 14 minutes 57 seconds while
other jobs loaded the machine (load average 12 to 17 on 15 cores). The
longest run, the walker check, took 231 of the 300 seconds that ``make
model`` allows.

==============  ================  =========  ===========  ========  ==========
Model           Rules             States     Rules fired  Time (s)  Result
==============  ================  =========  ===========  ========  ==========
message         specification     2,767,193  12,523,308   22        pass
cycle, counter  specification     3,477,829  11,403,423   208       pass
cycle, walker   release 1.7       2,698,758  17,218,710   231       pass
probe           release 1.7       123,636    3,313,136    86        pass
message         earlier           36,538     96,862       <1        fails, M1
cycle, counter  earlier           23,146     30,289       <1        fails, C2
cycle, walker   release 1.0       14,144     32,788       <1        fails, C9
                walker hold
cycle, walker   release 1.1 put   719,475    2,968,253    31        fails, C10
                hold
cycle, walker   release 1.2       256        362          <1        fails, C11
                forced ``ARM``
cycle, counter  release 1.4 pick  204,670    365,092      6         fails, C17
probe           release 1.4       26,753     512,784      14        fails, C18
                probe order
probe           release 1.4       2,651      9,501        <1        fails, C19
                probe issue
probe           earlier section   109,749    2,132,139    63        fails, C14
                10 bound
probe           plan, candidate   13,516     42,277       1         fails, C15
probe           plan, offer       23,264     216,586      7         fails, C16
probe           send side first   5,360      17,892       <1        fails, C20
probe           plan, waiting     2,701      10,945       <1        fails, C21
                write
==============  ================  =========  ===========  ========  ==========

The failing runs stop on the properties named in ``make model``: a put of a
descriptor disarmed before its pick (message), a counter write held past its
bound (counter check), a walk delayed by a hold on another SRAM, a pick
delayed by a forced put-field write to another SRAM and a walk delayed by a
forced arm of another SRAM (walker check), a pick of a descriptor whose
``DISARM`` acts at its edge (counter check), and in the probe model the
messages of the switches of section 4.7. The release 1.0 run stops four
edges into the run, on a pick of another entry whose successor is in SRAM 1
while a forced ``WRITE_TRIGGER`` holds SRAM 0, because the property of a
late read covers the picks of other entries as well. C9 is the same case
for the pick of D0. The counter check with the earlier rules stopped on C1
until the install edge was corrected. C1 cannot occur now, because a
``DISARM`` transferred after the ``ARM`` has left the command register takes
effect after the install (section 7.4).

The sizes of the passing runs are listed below against those of the model
with the release 1.2 walker. The counter check ran the same states with both
walkers. The walker check gains the ``ARM`` read into another entry and the
second read. The check of queued walks adds no state. The pick of section
4.6 and the counter write of D23 leave both checks with the states of the
release 1.4 walker.

==============  ==================  ==================
Check           Release 1.2 walker  Release 1.4 walker
==============  ==================  ==================
counter         3,477,829 in 170 s  3,477,829 in 157 s
walker          2,619,472 in 183 s  2,698,758 in 185 s
==============  ==================  ==================

Before release 1.1 the counter check passed with 3,390,521 states in 122 s.
In release 1.1 the counter check passed with 4,163,072 states in 181 s and
the walker check with 3,040,134 states in 157 s.

The runs below were made on two threads, each on a copy of the model with
the change named, one at a time beside the run of ``make model`` or beside
another run of the walker check.

======================================  =========  ===========  ========  =============
Change                                  States     Rules fired  Time (s)  Stops on
======================================  =========  ===========  ========  =============
``HELD_LATENCY_AS_WRITTEN`` set         2,619,638  16,250,334   177       event to put
(walker check)                                                            bound (C8)
``LATENCY_AS_WRITTEN`` set (counter     2,512,286  7,423,803    96        event to put
check)                                                                    bound (C7)
``LITERAL_HISTORY`` set (counter        483,056    986,471      12        reached flag
check)                                                                    not seen (C6)
The pick's read ignores every hold      165        226          <1        two walker
(walker check)                                                            reads of one
                                                                          SRAM
The pick's read ignores the holds of    14,379     33,182       1         walker read
descriptor writes (walker check)                                          of an SRAM
                                                                          that a
                                                                          command
                                                                          holds
The pick ignores the put-field hold     728,811    3,051,250    28        put-field
(walker check)                                                            read of an
                                                                          SRAM that a
                                                                          forced write
                                                                          takes
``RELEASE_1_2_ARM`` set, forced         728,659    3,025,977    27        walk queued
``ARM`` case not reported                                                 behind a
                                                                          delayed walk
                                                                          (C12)
``RELEASE_1_2_ARM`` set, late read      2,749,822  17,397,102   188       covers of the
of a pick not reported                                                    second read
                                                                          only
One pick of another entry in a run      1,555,532  8,050,728    89        none, passes
(walker check)
The direct read wins the SRAM, as in    730,350    3,050,504    29        queued walk
the first draft of release 1.4                                            not read with
(walker check)                                                            its SRAM free
                                                                          (C13)
A pick whose SRAM the queue read        734,062    3,066,767    28        walk queued
takes is reported as a late read                                          behind a
(walker check)                                                            delayed walk
======================================  =========  ===========  ========  =============

The probe model was also run on the copies below, on two threads beside
other runs.

======================================  =========  ===========  ========  =============
Change                                  States     Rules fired  Time (s)  Stops on
======================================  =========  ===========  ========  =============
Bound without the 1                     123,636    3,313,136    89        none, passes
Bound without the 1, three entries      1,557,856  41,135,890   1,136     forced probe
                                                                          held past
                                                                          PROBE_WAIT +
                                                                          n
Three entries                           5,530,000  94,513,848   5,318     none; stopped
                                                                          at 5,400 s
The plan's candidate with the bank      366,156    8,780,372    225       no property;
check of D21                                                              it misses only
                                                                          the cover of
                                                                          the round-
                                                                          robin rule,
                                                                          which it lacks
A new candidate is the lowest-numbered  123,724    3,315,232    87        none, passes
owed probe of its bank
======================================  =========  ===========  ========  =============

The run with three entries did not finish. Its last report, at 5,318
seconds, gave the figures above with no error and more than a million
states still queued, and it was stopped at the 90-minute limit set for it.
The rules of release 1.7 are therefore checked in full only with two
entries.

In the run with three entries and no 1, entry 0 installs at edge x with a
receive probe in bank 0, and entries 1 and 2 at edge x + 1 with receive
probes in banks 1 and 0. Events take bank 0 in cycle x + 1 and both banks in
cycle x + 2, and an update drops entry 0's probe, the receive offer, at edge
x + 3. In cycle x + 3 the side has no offer, and bank 1's candidate issues
entry 1's probe. The age tree of that cycle also chose entry 1, which is the
offer from edge x + 4 and is no longer owed. Entry 2, forced from cycle
x + 4, waits there while an event takes bank 0, and issues in cycle x + 5,
one cycle past ``PROBE_WAIT`` + n with n = 0. This is the second form of
G3, and the 1 of the bound covers its cycle.

The two copies of the candidate show what two entries cannot. With the
plan's candidate checked against its bank, giving way at every edge fails no
property, and a lowest-numbered candidate in place of the round-robin start
passes. The starvation that findings Q1 and G1 of the Trigger Engine Design
Review found needs more than two probes of one bank and side.

With the late read of a pick not reported, the release 1.2 walker met the
8-cycle bound in every state of the walker check, and the run stopped only
on the three cases of section 2 that need two reads in a cycle. A cover
added to a copy of that run showed that a walk of D0 that met no conflict on
its own SRAM was read from the queue in 155,746 transitions, and stayed in
it past the cycle after its pick in only 20. The latency half of the
property was therefore not seen to fail, and C11 and C12 show the old rule
by the late read alone (section 8). With one pick of another entry
every case of section 2 is still reached. The two picks of the earlier
walker check were kept, because they add orders of picks and queued walks
and the run stays under 5 minutes.

The copy with the direct read first shows that the check of queued walks
can fail. It stops seven edges into the run, on C13. The one-read walker of
release 1.2 reads the queue first, so it cannot fail that check. The copy in
which a pick whose SRAM the queue read takes is reported as late stops at
the same edge, on the same inputs. There the queue read takes SRAM 1 and the
walk of D0 joins the queue, which section 8 of the Interface Specification
counts as a conflict on its own SRAM.

The data check was also seen to fail once: with the bypass from the operation
two ahead removed, a probe that enters the bank two edges after an event
reads the value before that event.

6. Decisions
============

The models needed the decisions below where the Interface Specification was
silent, or for D2 wrong. D7, D9 and D10 are now stated in the Interface
Specification, sections 7.2, 4.3 and 7.3. D11, D12 and D14 to D17 only
limit what the cycle model checks. D10, D13 and D16 to D20 were revised or
added with the walker of release 1.4, and D4, D6, D11 and D21 to D25 with
the probe and pick repair of release 1.7.

====  =======================================  ================================
No.   Case                                     Decision
====  =======================================  ================================
D1    ``DISARM`` of a descriptor whose         The entry taken by the arm
      ``ARM`` is taken but not installed       counts as walking with the
                                               armed descriptor as successor,
                                               and is freed (C1)
D2    Bus words in the install's history       Only the newest word of each
                                               counter is compared (C6)
D3    Bus slot of a counter write              The write waits for a cycle in
                                               which the transmit port holds
                                               no event for any bank and no
                                               receive event wants its bank.
                                               When forced it takes the bank
                                               and the slot, and a receive
                                               event to that bank waits
D4    Forced write and forced probe in one     The write goes first. Each side
      cycle                                    issues its forced probes one a
                                               cycle, oldest first, and of two
                                               forced offers on one bank the
                                               older goes, the send probe on
                                               equal ages, with the bound of
                                               section 4.7. With the
                                               cycle model's one entry a probe
                                               issues at most PROBE_WAIT + 2
                                               cycles after its install and a
                                               met threshold is reached within
                                               PROBE_WAIT + 6 cycles
D5    Waiting probes of a fired entry          Cancelled at the fire
D6    ``DISARM`` effect and pick of the same   The disarm wins and no put
      entry in one cycle                       leaves. The fire is not picked
                                               in the cycle before the
                                               ``DISARM`` acts, so neither its
                                               put fields nor its successor
                                               are read (section 4.6)
D7    Bus update of a probe's counter loaded   The probe issues, as the
      at the edge that starts its issue        hardware does (U6, section 4.3)
      cycle
D8    Probe result in the cycle of a new       Discarded
      install of its entry
D9    Cycles in which a descriptor write       The forced write or link read
      holds the walker                         once its wait reaches
                                               ``WRITE_WAIT``, and every link
                                               write, from the command
                                               register alone
D10   Queued walk behind a queue head that     It waits in the queue, even
      waits for its own SRAM                   when its own SRAM is free:
                                               no queued walk passes the
                                               head. A pick of another SRAM
                                               is read beside it
D11   Pick of another entry                    Never in the cycle of this
                                               entry's pick, so this entry's
                                               pick comes at the edge after
                                               its fire flag unless a forced
                                               put-field write to its own
                                               SRAM pauses it or a ``DISARM``
                                               cancels it. In that cycle a
                                               pick of another entry can come
D12   History window of a queued walk          Opens at the bus word loaded
                                               two edges before the walk's
                                               read, so the 8-cycle bound
                                               applies when neither threshold
                                               is met before it
D13   Wait of an ``ARM``                       Counts only the cycles in which
                                               the walker keeps it from a free
                                               entry, which in the walker
                                               check is every cycle in which
                                               it is not read. A forced
                                               ``ARM`` takes the queue read
                                               ahead of queued walks and holds
                                               the direct read of its own SRAM
D14   Pick of this entry paused by a forced    Its put is outside the 8-cycle
      put-field write to its own SRAM          bound, and the window of its
                                               successor opens again as in
                                               D12
D15   Fire of another entry in a put-field     Picked in a later cycle chosen
      SRAM that a forced write holds           by the inputs, so the pick
                                               order after the pause is not
                                               checked
D16   ``ARM`` that finds this entry taken      Refused at once in the counter
                                               check. In the walker check it
                                               is read into another entry,
                                               whose install is not modelled
D17   History window of a walk queued          Stays at its pick, so its put
      without a hold on its own SRAM (older    is checked against the 8-cycle
      rules only)                              bound as if it had been read
                                               in its pick cycle
D18   Queue pointer in a cycle with a direct   Only a queue read moves it. The
      read                                     direct read leaves it where it
                                               is
D19   Cause named by a late read of a walk     For a pick, a hold of another
                                               SRAM first, then a forced
                                               ``ARM``, then the queue. For a
                                               queued walk, a hold of another
                                               SRAM, else the direct read.
                                               Each older rule then stops on
                                               its own message
D20   Older rules                              Each ``RELEASE`` switch puts
                                               back one rule and keeps the
                                               release 1.4 walker otherwise,
                                               so ``RELEASE_1_0_HOLD`` no
                                               longer runs on the one-read
                                               walker
D21   Candidate whose entry is installed       Leaves at the edge after its
      again with a probe in another bank       probe stops being owed, before
                                               the entry can be installed
                                               again, and issues only while
                                               its entry owes a probe of its
                                               side in the candidate's bank
                                               (C15)
D22   Forced offer that is no longer owed      Does not issue. The side has
                                               no offer in that cycle, and
                                               the oldest owed probe of that
                                               cycle is the offer from the
                                               next edge (C16)
D23   Counter write that waits for its bank    Takes nothing while it waits,
      or for the transmit port's bus slot      so a probe can take its bank.
                                               In the write's grant cycle no
                                               probe that is not forced takes
                                               its bank (C21)
D24   Round-robin order of the idle banks of   Either bank may go first in
      a side                                   any cycle, which covers every
                                               pointer with two banks
D25   Entry freed by a fire or ``DISARM``      Can be installed again from
      (probe model)                            the next edge. Its offer and
                                               candidates have left by then,
                                               so the rule that they leave
                                               when their entry installs
                                               again is not needed
====  =======================================  ================================

D2 differs from the RTL, which counts every bus word in the install's three
edges of history, as section 7.1 of the Interface Specification states. The
case of C6 may therefore be open in the RTL. The difference was not
investigated.

7. Findings
===========

7.1 Summary
-----------

The counterexamples are listed below. C6, C7 and M4 show that rules of the
Interface Specification (sections 7.1, 8 and 7.5) are wrong or incomplete as
written, and C8 that the latency first drafted for release 1.1 was wrong. C9
is the fault of the release 1.0 walker hold (finding U3), and C10 the cost
of the release 1.1 put-field hold that the release 1.2 draft removes. C11
and C12 are the delays of the one-read walker of releases 1.0 to 1.2
(findings V2 and W1 of the Trigger Engine Design Review, section 6), which
the second read of release 1.4 removes. C13 is the wait of a queued walk
under the first draft of release 1.4, in which the direct read won the SRAM
(finding A1 of the same review, section 8). The others show faults of the
earlier rules that the specification already fixes. Each must become a
directed test, which for C6, C7 and M4 checks the amended rule. C8 and C9
are checked by sections 2600 to 2603 of the ``chains`` run (Trigger Engine
Verification, section 12). No testbench section checks C10 yet.

C14 shows that the earlier wording of the bound of a forced probe in the
Interface Specification, section 10, does not hold for the probe issue of
release 1.7. C15 and C16 show that the repair plan's candidate and offer let
a probe issue that must not, and C21 that the plan's waiting counter write
leaves an idle bank unused. They are the cases of findings Q4, Q2, Q5 and
Q7 of the Trigger Engine Design Review, section 11, in the model's sizes.
C20 is the case of finding G2 of section 12 of the same review, in which
the send side took an idle bank ahead of the receive side's oldest probe.
Each must become a directed test of the repaired RTL. C17 to C19 are the
three faults of the 1.4 RTL that the repair mends, as the model finds them
with the release 1.4 rules put back.

The edges in the tables of C1 to C8 were taken from the model before the
install edge was corrected (section 4.5), so every install in them comes one
edge later than in the RTL. The tables are kept as they were found. C1 cannot
occur with the corrected install. The failures of C6, C7 and C8 were seen
again with the current model (section 5), with other traces.

====  ==============  ======================================================
No.   Rules           Case
====  ==============  ======================================================
M1    earlier         a disarm of a fired entry lets its put leave
M2    earlier         a probe left from a disarmed entry sets a flag of the
                      next install
M3    earlier         the same probe consumes the next install's probe,
                      which then never fires
C1    earlier         ``ARM`` then ``DISARM``: the descriptor is armed after
                      its disarm
C2    earlier         a counter write waits while events take the bank
C3    earlier         M2 at cycle level, the leftover probes issue while the
                      arm is read
C4    earlier         M3 at cycle level
C5    earlier         without the history compare a successor's put stands
                      12 cycles after its completing event
C6    section 7.1     the history compare counts a bus word that a counter
                      write superseded
C7    section 8       the 8-cycle bound fails when a successor's other
                      threshold was met before its history window
M4    section 7.5     disarming every descriptor of a chain does not stop it
C8    release 1.1     a walk held one cycle on its own SRAM puts 13 cycles
      draft           after its completing event, against 9
C9    release 1.0     a forced ``WRITE_TRIGGER`` to SRAM 0 holds a pick whose
      hold            successor is in SRAM 1 (U3)
C10   release 1.1     a forced ``WRITE_PUT`` to put-field SRAM 1 pauses the
      put hold        pick of D0, whose put fields are in SRAM 0
C11   release 1.2     a forced ``ARM`` of SRAM 0 takes the walker, and a
      forced ``ARM``  pick whose successor is in SRAM 1 joins the queue
C12   release 1.2     the pick of D0 joins the queue behind a walk of
      queue           another entry that a forced ``ARM`` of its own SRAM
                      held
C13   release 1.4     the direct read of D1 takes SRAM 1 from a queued walk
      draft           that no command holds
C14   earlier         a forced receive probe issues ``PROBE_WAIT`` + 3
      section 10      cycles after its install, where the earlier wording
                      gives ``PROBE_WAIT`` + 2
C15   repair plan,    a candidate whose entry was installed again issues the
      candidate       new install's probe in the candidate's bank, which is
                      not the bank of its counter
C16   repair plan,    a forced offer issues in the cycle after an update of
      offer           its counter dropped it
C17   release 1.4     a fire is picked at the edge at which its ``DISARM``
      pick            acts
C18   release 1.4     a forced receive probe waits behind a younger forced
      probe order     send probe of its bank
C19   release 1.4     a receive probe waits in an idle cycle of its bank
      probe issue     while its side offers a probe of a busy bank
C20   send side       the send side's candidate takes the idle bank of the
      first           receive side's oldest probe
C21   repair plan,    a probe waits in an idle cycle of its bank while a
      waiting write   counter write of that bank waits for its bus slot
====  ==============  ======================================================

In the tables below, counters are c0 and c1, ``E c0=2`` is an event that
brings c0 to 2, ``W c0=0`` a counter write and ``P`` a probe.

7.2 M1, disarm of a fired entry
-------------------------------

The steps below lead to a put of D0 after its ``DISARM``. The fire must wait
for its pick, which ``launch_ready`` held low makes easy to reach in a test.

====  ==========================================================
Step  Message
====  ==========================================================
1     events bring c0 and c1 to 1, updates queued
2     ``ARM`` D0 installs D0 in entry 0
3     ``DISARM`` D0 is accepted
4     the updates reach the table, entry 0 fires
5     the disarm takes effect: entry 0 is not armed, no effect
6     the fire is picked and D0's put leaves
====  ==========================================================

The specification frees the fired entry at step 5 and no put of D0 leaves.

7.3 M2 and M3, probe left from a disarmed entry
-----------------------------------------------

The steps below set a flag of D0 from a probe of D1.

====  ==========================================================
Step  Message
====  ==========================================================
1     an event brings c0 to 1
2     ``ARM`` D1 installs D1 in entry 0, probes owed for c1 (send)
      and c0 (receive)
3     ``DISARM`` D1 frees entry 0, its probes stay
4     ``ARM`` D0 is accepted
5     the receive probe of D1 reads c0 = 1 while the entry is free
6     ``ARM`` D0 installs D0 in entry 0 (send c0, receive c1)
7     the result reaches the walker and sets D0's receive flag,
      which watches c1 = 0
====  ==========================================================

In M3 the send probe of D1 (c1 = 0) is left instead and returns after D0's
install. It is taken as D0's send probe and clears its record. The update of
c0 = 1 passed before the install, so D0 never sees c0 and never fires.

7.4 C1, arm then disarm
-----------------------

The edges below leave D0 armed after its ``DISARM``.

====  ===========================  ==========================================
Edge  Command port                 Entry
====  ===========================  ==========================================
0     ``ARM`` D0 transferred       free
1                                  taken by the arm, D0's word read
2     ``DISARM`` D0 transferred    taken
3     disarm takes effect          earlier rules: D0 installed and armed;
                                   specification (D1): freed
====  ===========================  ==========================================

Section 7.5 of the Interface Specification does not name an entry that an
arm has taken, so without D1 its text gives the outcome of the earlier rules.
In the RTL, and in the model since the install edge was corrected (section
4.5), D0's word read at edge 1 is installed at edge 2, before a ``DISARM``
transferred at edge 2 takes effect. C1 therefore cannot occur, and D1 is no
longer reached.

7.5 C2, counter write held by events
------------------------------------

``WRITE_COUNTER`` c0 is transferred at edge 2 with a receive event to c0.
Events take the bank at edges 3, 4 and 5 (receive c0, transmit c0 and
receive c1). At edge 5 the write has waited three cycles. With the specification it takes
the bank at edge 5, after ``WRITE_WAIT`` cycles. With the earlier rules an
event for any bank on the transmit port in every cycle holds it, and the
command port with it, for as long as the stream lasts.

7.6 C3 and C4, leftover probes at cycle level
---------------------------------------------

The edges below show the cycle form of M2.

====  ======================  ===============  =================================
Edge  Ports and commands      Bank             Entry and walker
====  ======================  ===============  =================================
3     ``DISARM`` D0, rx c0                     D0 installed, probes owed for
                                               c0 and c1
4     tx c0                   E c0=1           freed, probes left waiting
5     ``ARM`` D1              E c0=2
6                             P c0 (left)      arm taken
7                             P c1 (left)
8                                              D1 installed (send c1 at 2,
                                               receive c0 at 2)
9                                              result c0=2 sets D1's send flag,
                                               but c1 is 0
10                                             result c1=0 clears D1's receive
                                               probe (C4); c0 is 2 but the
                                               flag is never set
====  ======================  ===============  =================================

The specification cancels the waiting probes at edge 4, and a tagged result
of an older install is discarded.

7.7 C5, no history compare
--------------------------

D0 is installed at edge 3. Events bring c0 to 2 (accepted at edge 3) and c1
to 2 (accepted at edge 4), which completes D1. D0 fires at edge 6 and D1 is
installed at edge 9. The bus words of edges 6 (c0 = 2) and 7 (c1 = 2) fall
before the install. With the history compare D1 fires at edge 9 and its put
stands at edge 11, 7 cycles after the event. Without it both probes are
needed, D1 fires at edge 14 and the put stands at edge 16, 12 cycles after
the event.

7.8 C6, superseded bus word in the history
------------------------------------------

The edges below set D1's receive flag (c0 at 2) from a value that a counter
write had replaced.

====  ===========================  =============  =========================
Edge  Ports and commands           Bank           Entry
====  ===========================  =============  =========================
3                                  E c1=1         D0 installed
4     rx c0                        P c0
5     ``WRITE_COUNTER`` c0         E c0=2
6                                  W c0=0         D0 fires
7                                                 pick; bus word c0 = 2
8                                                 bus word c0 = 0
9                                                 D1 installed
====  ===========================  =============  =========================

Section 7.1 of the Interface Specification compares the install with the
three cycles of bus updates before it, and so takes c0 = 2 at edge 7 although
c0 is 0 from edge 8. The receive flag is set and D1 fires as soon as c1
reaches 2. The fix (D2) compares only the newest word of each counter. By
the same rule an ``ARM`` that follows a ``WRITE_COUNTER`` of its counter
within three cycles would take the value before the write, against the
command order. The model does not reach that case, because it has only two
commands after the head arm.

7.9 C7, event-to-put bound
--------------------------

Events bring c0 to 2 by edge 3 (bus word at edge 5) and c1 to 2 by an event
accepted at edge 4 (bus word at edge 7), which completes D1 while D0 is
still armed. D0 fires at edge 7 and D1 is installed at edge 10. Its history
holds c1 = 2 but not c0 = 2, so the receive flag needs a probe. The probe
issues at edge 11, D1 fires at edge 14 and the put stands at edge 16, 12
cycles after the event. The specification states at most 8.

The bound holds in the model when neither threshold of the successor is met
before the first bus word of its history window (for a walk, the bus word
loaded at the edge before the predecessor's fire flag). Otherwise the install
depends on a probe, and in the model the flag is set within PROBE_WAIT + 6
cycles of the install. Section 8 must state that condition, or a bound that
includes the probe.

7.10 M4, disarming a chain
--------------------------

The steps below install D1 after both D0 and D1 were disarmed.

====  ==========================================================
Step  Message
====  ==========================================================
1     events bring c0 and c1 to 1
2     ``ARM`` D0 installs D0 (link D1)
3     ``DISARM`` D1 takes effect: D0 is armed, not fired, so its
      link is kept
4     ``DISARM`` D0 is accepted
5     D0 fires and is picked: its put leaves, the walk to D1
      starts
6     ``DISARM`` D0 takes effect: the walking entry's successor
      is D1, so it is kept
7     D1 is installed
====  ==========================================================

A loop of two descriptors can evade a disarm of each in the same way. The
specification was amended: a ``DISARM`` of D now also clears the link to D in
an armed entry and frees a walking entry that holds D, so no successor is
installed. The message model holds the amended rule and passes with the loop
check on.

7.11 C8, walk held on its own SRAM
----------------------------------

The release 1.1 statement as first drafted gave a walk held on its own SRAM,
with the walker otherwise idle, 8 cycles from event to put plus one for each
held cycle, so at most 10. ``HELD_LATENCY_AS_WRITTEN`` checks that
statement. The edges below take 13 cycles with one held cycle. They come from
an earlier walker check with a ``WRITE_WAIT`` of 2 and one pick of another
entry (1,649,641 states, 78 s), and use neither a forced write nor such a
pick. The walker check of section 4.2 fails in the same way, in its run of
section 5 on a forced ``WRITE_LINK`` to the successor's SRAM. The event that
completes D1 (``E c1=2``) is accepted at edge 4 and meets no bank conflict.

====  ==============================  ==============  ========================
Edge  Ports and commands              Bus word        Entry and walker
====  ==============================  ==============  ========================
1     rx c0                                           arm of D0 taken
2     tx c1
3     rx c0                                           D0 installed
4     tx c1 (completes D1)            E c0=1
5     ``WRITE_LINK``, SRAM 1          E c1=1
6     link read (SRAM 1 free)         E c0=2          D0 fires; window opens
                                                      with c0 and c1 at 1
7     link write holds SRAM 1         E c1=2          D0 picked; D1's read
                                                      held, walk queued
8                                                     D1's read issues
10                                                    D1 installed; history of
                                                      edges 7 to 9 holds c1=2
                                                      but not c0=2, so the
                                                      receive probe is owed
12                                    (probe issues)
15                                                    probe result c0=2, D1
                                                      fires
16                                                    D1 picked
17                                                    put at the port
====  ==============================  ==============  ========================

The run stops at edge 13, where the put is one cycle past the bound of 9.
Edges 15 to 17 follow from the pipeline of section 4.1. The hold moves the
install's history one edge later, the bus word of edge 6 falls outside it,
and the flag needs a probe. With the two held cycles of a forced
``WRITE_LINK`` both bus words can fall outside the history, and both flags
then need probes. The 15-cycle put of U3 under the release 1.0 hold comes
from the same mechanism.

The Interface Specification, section 8, now gives a walk in a true conflict
14 + d - k cycles, at most 16, where the read is d cycles late and the
completing event came k cycles after the predecessor's, with the walker
otherwise idle and the probe's bank idle. The model does not check that
figure. Its 8-cycle bound applies to a walk, held or not, when neither
threshold of the successor is met before the window of its actual read
(D12). A flag that needs a probe is bounded only by the reach property of
section 2.

7.12 C9, release 1.0 hold
-------------------------

D0 fires at edge 6 from the bus words of events to c0 and c1. A
``WRITE_TRIGGER`` to a descriptor in SRAM 0 is transferred at edge 5. At edge
6 a pick of another entry reads SRAM 0, so the write waits, and at edge 7 it
is forced. The pick of D0 at edge 7 would read D1 from SRAM 1, and the
release 1.0 hold of every SRAM queues the walk. The walker check stops there
on the property that a walk waits only for a command on its own SRAM.

7.13 C10, release 1.1 put-field hold
------------------------------------

D0 fires at edge 6 from the bus words of events to c0 and c1. A ``WRITE_PUT``
to a descriptor in put-field SRAM 1 is transferred at edge 5. At edge 6 a
pick of another entry reads put-field SRAM 1, so the write waits, and at edge
7 it is forced. The pick of D0 at edge 7 would read put-field SRAM 0, and the
release 1.1 pause of every pick holds it for the cycle. The walker check
stops there on the property that a pick waits only for a forced put-field
write to its own SRAM. With the release 1.2 rule D0 is picked at edge 7 and
the write is granted in the same cycle.

7.14 C11, release 1.2 forced ``ARM``
------------------------------------

The head ``ARM`` of D0 (SRAM 0) is in the command register at edge 0. The
edges below make it forced and let it take the walker from a pick of
another entry. This is the trace of ``make model``.

====  =====================  ===================  ==========================
Edge  Command register       Pick                 Walker
====  =====================  ===================  ==========================
1     ``ARM`` D0 waits       another entry,       reads the pick's
                             successor in SRAM 0  successor from SRAM 0
2     ``ARM`` D0 forced      another entry,       reads ``ARM`` D0, and the
                             successor in SRAM 1  pick's walk joins the
                                                  queue
====  =====================  ===================  ==========================

The walk of edge 2 meets no hold of SRAM 1, and the walker check stops on a
walk delayed by a forced arm of another SRAM. With the release 1.4 rule the
forced ``ARM`` takes the queue read and holds only SRAM 0, and the successor
is read from SRAM 1 beside it at edge 2. The passing run reaches the same
case for a pick of D0 and reads D1 beside the ``ARM``.

7.15 C12, release 1.2 queue
---------------------------

The edges below queue the walk of D0 behind a walk of another entry that a
forced ``ARM`` of its own SRAM held. They come from the run with the forced
``ARM`` case not reported (section 5).

====  ===============================  ===================================
Edge  Ports, commands and picks        Entry and walker
====  ===============================  ===================================
1     rx c0                            head ``ARM`` of D0 read
2     tx c1                            D0 installed
4     ``ARM`` D0, for another entry    bus word c0 = 1
5     pick of another entry,           bus word c1 = 1; the walker reads
      successor in SRAM 0              SRAM 0 for the pick, so the
                                       ``ARM`` waits
6     pick of another entry,           the forced ``ARM`` takes the walker,
      successor in SRAM 0              and the pick's walk joins the
                                       queue; D0 fires
7                                      D0 picked, successor D1 in SRAM 1;
                                       the queued walk is read, and the
                                       walk of D0 joins the queue behind it
====  ===============================  ===================================

The walk of edge 6 meets a true conflict, but the walk of D0 at edge 7 meets
none, and the walker check stops on a walk queued behind a delayed walk.
With the release 1.4 rule D1 is read from SRAM 1 at edge 7 and the queued
walk from SRAM 0 beside it.

7.16 C13, direct read first
---------------------------

The first draft of the release 1.4 rule gave an SRAM that both reads want to
the direct read. The edges below leave a walk of another entry in the queue
while its SRAM is free of commands. They are the trace of the copy with the
direct read first (section 5).

====  ===============================  ===================================
Edge  Ports, commands and picks        Entry and walker
====  ===============================  ===================================
1     rx c0                            head ``ARM`` of D0 read
2     tx c1                            D0 installed
4     ``ARM`` D1, for another entry
5     pick of another entry,           the direct read takes SRAM 1, so
      successor in SRAM 1              the ``ARM`` waits
6     pick of another entry,           the forced ``ARM`` takes the queue
      successor in SRAM 1              read and holds the direct read of
                                       SRAM 1, so the pick's walk joins
                                       the queue; D0 fires
7                                      D0 picked, successor D1 in SRAM 1;
                                       the direct read takes SRAM 1 and
                                       the queued walk waits
====  ===============================  ===================================

No command holds SRAM 1 at edge 7, and the walker check stops on a queued
walk not read with its SRAM free. A pick of SRAM 1 in every later cycle
would keep the walk in the queue for as long, and a walk of another SRAM
queued behind it would wait too. With the release 1.4 rule the queue read
takes SRAM 1 at edge 7. The walk of D0 then joins the queue, which is a
conflict on its own SRAM, and it is read one cycle later when no command
holds SRAM 1.

7.17 C14, earlier wording of the bound of a forced probe
--------------------------------------------------------

Entries 0 and 1 install at edge x, at one edge, so their probes have equal
ages. Entry 0 owes its send and receive probes in bank 1, and entry 1 only a
receive probe in bank 0. Events take both banks in cycles x + 1 and x + 2
and bank 0 in cycles x + 3 and x + 4. A ``WRITE_COUNTER`` to a counter of
bank 1 is transferred at edge x + 3. With ``PROBE_WAIT`` 3 and
``WRITE_WAIT`` 1 the probe model gives the cycles below. They are the trace
of the run of section 5, one of the shortest, which also has a counter write
granted in cycle x that changes nothing. A failing run stops on one of the
shortest traces, which varies from run to run.

=====  ============================  ==============  =========================
Cycle  Bank 1                        Bank 0          Receive side
=====  ============================  ==============  =========================
x + 3  send probe of entry 0         event           receive probe of entry 0
       (forced); the write waits                     loses bank 1 on equal
                                                     ages; entry 1 waits
                                                     behind it
x + 4  forced counter write          event           both wait
x + 5  receive probe of entry 0      idle            entry 1 waits, as its
                                                     side issues entry 0
x + 6                                receive probe
                                     of entry 1
=====  ============================  ==============  =========================

The receive probe of entry 1 issues ``PROBE_WAIT`` + 3 cycles after its
install. In the earlier wording n counts only the receive probe of entry 0,
which is of its side, so the bound is x + 5. The forced write and the send
probe of entry 0 held that probe, and through it entry 1, but they are
neither of entry 1's bank nor of its side nor of its install. The bound of
section 10 counts both (n = 3, bound x + 7). In the block the case needs two
installs at one edge and a counter write forced in the cycle after the
probes are forced.

7.18 C15, candidate of an entry installed again
-----------------------------------------------

Entry 0 installs at edge x with a receive probe in bank 0 and is freed at
edge x + 1 by a fire or ``DISARM``. With the plan's candidate, bank 0's
receive candidate names entry 0 from edge x + 1 and stays, since no other
receive probe of bank 0 is owed. Entry 0 installs again at edge x + 2 with
its receive probe in bank 1. In cycle x + 2 bank 0 is idle and entry 0 owes
a receive probe, so the candidate issues that probe in bank 0. In the block
it is a second operation on bank 1 or a read of the wrong counter in bank 0
(Trigger Engine Design Review, section 11, Q2). The block frees an entry for
two edges before it installs it again, and the plan's candidate stays
through both. In release 1.7 the candidate leaves at edge x + 2, because its
probe was not owed in cycle x + 1, and it issues only in the bank of its
entry's probe (D21).

7.19 C16, forced offer after its drop
-------------------------------------

Entry 0 installs at edge x with a receive probe in bank 0. A
``WRITE_COUNTER`` to bank 0 takes the bank in cycle x + 1, and an event
takes it in cycle x + 2. An update of the probe's counter drops it at edge
x + 3, from which its owed flag is clear. The probe is forced in cycle
x + 3, and the offer still names it until edge x + 4, so it takes bank 0,
where the
Interface Specification, section 10, says that a dropped probe does not
issue (Trigger Engine Design Review, section 11, Q5). A fire or ``DISARM``
at that edge gives the same. The model issues a forced offer only while it
is owed (D22).

7.20 C17, release 1.4 pick
--------------------------

The counter check with ``RELEASE_1_4_PICK`` stops at edge 7 of the edges
below.

====  ==============================  ========================================
Edge  Ports and commands              Entry
====  ==============================  ========================================
1     rx c0                           head ``ARM`` of D0 read
2     tx c1                           D0 installed, both probes owed
6     ``DISARM`` D0                   D0 fires
7                                     the ``DISARM`` acts and D0 is picked
====  ==============================  ========================================

The ``DISARM`` is transferred at the edge of D0's fire flag and acts at its
pick edge. The release 1.4 picker takes the fire in the cycle before, so the
put leaves, as the tests at the ports of the 1.4 RTL found. With the mask of
section 4.6 the ``DISARM`` frees the entry and no put leaves.

7.21 C18, release 1.4 probe order
---------------------------------

Entry 0 installs at edge x with a receive probe in bank 0, and entry 1 at
edge x + 1 with a send probe in bank 0. Events take bank 0 in cycles x + 1
and x + 2. A ``WRITE_COUNTER`` to bank 0 is transferred at edge x + 2, waits
in cycle x + 2 and is forced in cycle x + 3, when the receive probe of entry
0 is forced and waits for it. In cycle x + 4 the send probe of entry 1,
forced from that cycle, takes bank 0 ahead of the older receive probe of
entry 0, because the 1.4 intake lets a forced receive probe yield to any
forced send probe of its bank. The repaired intake gives bank 0 to the
older probe.

7.22 C19, release 1.4 probe issue
---------------------------------

Entries 0 and 1 install at edge x, each owing a receive probe, in banks 0
and 1. From edge x + 1 the receive side offers entry 0's probe. In cycle
x + 1 an event takes bank 0 and bank 1 is idle, and entry 1's probe waits,
because the 1.4 intake issues only the one offer of a side. The repaired
intake issues it from bank 1's candidate. Other runs stop on traces of the
same length, for example one in which the receive side's one offer yields
to the send offer of its bank while the receive side owes a probe of the
other, idle bank.

7.23 C20, send side first
-------------------------

Entries 0 and 1 install at edge x. Entry 0 owes a send probe in bank 0, and
entry 1 a send and a receive probe in bank 1. A ``WRITE_COUNTER`` to bank 0
is transferred at edge x + 1 and is granted in cycle x + 1. The send offer,
entry 0's probe, waits for bank 0, and with the send side first the send
side issues bank 1's candidate, entry 1's send probe. The receive offer,
the receive side's oldest probe, then waits in an idle cycle of its bank. In
release 1.7 the receive offer takes bank 1 and the send candidate keeps off
it. In finding G2 of the Trigger Engine Design Review, section 12, the same
lead of the send side held a receive probe until it was forced.

7.24 C21, counter write that keeps its bank
-------------------------------------------

Entry 0 installs at edge x with a receive probe in bank 0. A
``WRITE_COUNTER`` to bank 0 is transferred at edge x + 1, and in cycle x + 1
the transmit port holds an event for another bank, so the write waits for
its bus slot. No event wants bank 0, but the repair plan keeps the bank
from probes while the write waits, and the receive side issues nothing. In
release 1.7 the probe takes bank 0 in cycle x + 1, and the write is forced
in cycle x + 2 (Trigger Engine Design Review, section 11, Q7).

8. What the Models Leave Out
============================

The models leave out the items below. The testbench covers them.

* In the probe model, more than two entries and two banks, so three probes
  of one side, the choice of the age tree among more than two, and the
  round-robin order of more than two banks. The candidates' round-robin
  start in entry order is therefore held but not shown to matter, and the
  starvation of a probe by candidates that give way at every edge or that
  return to the lowest-numbered probe of their bank (Trigger Engine Design
  Review, section 11, Q1, and section 12, G1) is not reached (section 5).
  The probe model holds no counter values, fires, puts, rates or counts of
  bank conflicts, and no change of ``PROBE_WAIT`` during a wait (Q6 and G6
  of the same review). Its drops and frees may come at any edge, which is
  more than the block allows. It installs into the lowest free entries only,
  and one input of an edge excludes the others, so a drop and an install, or
  a counter write and an install, never share an edge.
* In the cycle model, more than one entry, so the order of forced probes of
  several installs, probes that wait while their side serves another bank,
  an ``ARM`` that waits behind several walks, the
  round-robin pick and fires due in one cycle. The walker check holds the
  picks and walks of other entries only by the SRAMs of their put fields and
  successor, with at most one of them in the queue and two picks in a run, so
  the round-robin order of the queue is checked only between this entry and
  one other. Their installs, fires and probes are left out, and so are the
  order in which fires of other entries paused by a put-field write are
  picked (D15) and the install of an ``ARM`` read into another entry.
* Six of the eight trigger-word and put-field SRAMs, so a command on a third
  SRAM while two walks wait on two others, and the two reads of a cycle
  beside a hold of a third SRAM.
* The latencies of findings V2 and W1 of the Trigger Engine Design Review,
  section 6 (17 and 16 cycles), and the 14 + d - k + n cycles of a late walk
  in the Interface Specification, section 8, among them the 17 cycles of a
  walk behind the install of the forced ``ARM`` that held it (findings A4
  and A8 of the same review, section 8). With the late
  read not reported, the release 1.2 walker met the 8-cycle bound in the
  walker check (section 5), so the model shows the old rule by the late read
  alone.
* Long waits in the queue. The check of queued walks is made cycle by
  cycle, with at most one queued walk of another entry, so it does not reach
  the bound of ``ENTRIES`` - 1 reads of other queued walks, or a queue that
  does not drain while its SRAM is picked in every cycle and forces every
  ``ARM`` meanwhile (finding A7). A walk is ahead of another by the
  round-robin order of entries, not by age, so a walk of another entry
  queued later can be read first, as the Interface Specification, section
  7.3, allows.
* The first draft of the release 1.4 rule, in which the direct read won the
  SRAM. It was run only on a copy of the model (section 5).
* A fire of another entry picked ahead of this entry's fire, so the pick
  delay of the Interface Specification, section 8, is not checked with holds.
* More than one bank in the cycle model, so the two update buses and a
  counter write's transmit slot against another bank are modelled only as an
  event that holds the transmit port.
* Back-to-back events from one port, since a port register takes a new
  event only when it was free before the edge.
* Counter values above 2, increments other than 1 (zero increments
  included) and wrap modulo 2^48. A rule that holds for one step holds for
  larger ones only because the compare is monotonic between counter writes.
* ``launch_ready`` low in the cycle model, and the launch FIFO's credits.
* Counter writes and descriptor writes in one run, and a ``WRITE_WAIT``
  other than 1 in the walker check.
* The data of descriptor writes. The new word at the next install, the put
  fields of the next put, and a ``WRITE_LINK`` against a walker read of the
  same descriptor, are checked only as far as the walker and the pick never
  read an SRAM in a held cycle.
* The put itself, which the model takes to stand at the port one edge after
  its pick, bad commands, status registers and ``TABLE_FULL``.
* In the counter check, an ``ARM`` that the walker reads while this entry is
  taken, which the block installs in another entry or refuses at its
  install. The counter check refuses it at once while the entry is armed or
  fired, and keeps it waiting while the entry walks. The walker check reads
  it into another entry (D16) and never refuses it.
* Resets, the sweep, the register ring and scan.
