==============================
Trigger Engine Ordering Models
==============================

1. Design
=========

Two Murphi models check the ordering rules of the trigger engine before the
RTL of the table, walker and counter banks is written. The message model
(``model/message.m``) holds the banks, the armed-trigger table, the walker and
the launch queue as actors that exchange messages after any delay. The cycle
model (``model/cycle.m``) holds one counter bank and one entry, edge by edge,
with the pipeline of the Trigger Engine Specification, section 5, and only
the stalls and bypasses stated there. Both check the rules of the Trigger
Engine Interface Specification, sections 4, 5, 7 and 10. ``make model`` runs
them with Rumur, outside CI.

Each model has a constant ``PLAN_RULES`` that selects the earlier rules of the
Trigger Engine Architecture, section 4: probes without an install tag, a
disarm that frees only armed entries, no history compare at install and a
counter write that waits without bound. ``make model`` requires each model to
pass with the specification's rules and to fail with the earlier ones on a
named property, so that every run also shows that the checks can fail.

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
A probe result that its install did not        error         error
issue
Deadlock and waits                             no successor  counter write
                                               unless quiet  WRITE_WAIT,
                                                             probe
                                                             PROBE_WAIT + 2,
                                                             arm 6 cycles
=============================================  ============  ==============

The window of an install opens at the transfer of its ``ARM``, or at the
fire of its predecessor for a walk. A value is in the window when the bank
applied it after the window opened, or when it was the counter's value then.
The message model also counts a value still travelling to the table, because
its queues have no fixed latency. "Quiet" means that no command, bank word,
probe, fire, walk or put is pending.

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

4. Cycle Model
==============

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
6      put at the launch port, second cycle of the successor's read
7      successor installed, compared with the bus words of edges 4 to 6
=====  ================================================================

An ``ARM`` is taken one edge after its transfer when the walker is idle and
is installed two edges later. A ``DISARM`` takes effect one edge after its
transfer. The model holds the sizes below.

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

5. Results
==========

The results below are from one run of ``make model`` with Rumur v2025.02.02
on two threads. The message model's row is from a later run of its own, after
the model took the amended disarm rule of section 7.10. A run with the earlier rules stops at its first
counterexample, after a number of states that varies from run to run with two
threads.

=========  =============  ==========  ===========  ========  ==================
Model      Rules          States      Rules fired  Time (s)  Result
=========  =============  ==========  ===========  ========  ==================
message    specification  2,767,193   12,523,308   28        pass
cycle      specification  3,390,521   11,264,913   122       pass
message    earlier        34,316      91,033       <1        fails, M1
cycle      earlier        349         361          <1        fails, C1
=========  =============  ==========  ===========  ========  ==================

The data check was also seen to fail once: with the bypass from the operation
two ahead removed, a probe that enters the bank two edges after an event
reads the value before that event.

6. Decisions
============

The models needed the decisions below where the Interface Specification is
silent, or for D2 wrong. Each must be written into the specification.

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
D4    Forced write and forced probe in one     The write goes first. Forced
      cycle                                    probes go one a cycle, oldest
                                               first, so a probe issues at
                                               most PROBE_WAIT + 2 cycles
                                               after its install and a met
                                               threshold is reached within
                                               PROBE_WAIT + 6 cycles
D5    Waiting probes of a fired entry          Cancelled at the fire
D6    ``DISARM`` effect and pick of the same   The disarm wins and no put
      entry in one cycle                       leaves
D7    Drop and issue of a probe in one cycle   The drop wins
D8    Probe result in the cycle of a new       Discarded
      install of its entry
====  =======================================  ================================

7. Findings
===========

7.1 Summary
-----------

The counterexamples are listed below. C6, C7 and M4 show that rules of the
Interface Specification (sections 7.1, 8 and 7.5) are wrong or incomplete as
written. The others show faults of the earlier rules that the specification
already fixes. Each must become a directed test, which for C6, C7 and M4
checks the amended rule.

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
before the first bus word of its history window (for a walk, the bus word of
the edge at which the predecessor's fire flag is set). Otherwise the install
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

8. What the Models Leave Out
============================

The models leave out the items below. The testbench covers them.

* More than two entries, so the walker queue, an ``ARM`` that waits behind
  several walks, the round-robin pick and fires due in one cycle.
* More than one bank in the cycle model, so the two update buses and a
  counter write's transmit slot against another bank are modelled only as an
  event that holds the transmit port.
* Back-to-back events from one port, since a port register takes a new
  event only when it was free before the edge.
* Counter values above 2, increments other than 1 (zero increments
  included) and wrap modulo 2^48. A rule that holds for one step holds for
  larger ones only because the compare is monotonic between counter writes.
* ``launch_ready`` low in the cycle model, and the launch FIFO's credits.
* ``WRITE_TRIGGER``, ``WRITE_LINK``, ``WRITE_PUT``, bad commands, status
  registers and ``TABLE_FULL``.
* Resets, the sweep, the register ring and scan.
