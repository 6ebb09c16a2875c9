===========================
Trigger Engine Verification
===========================

1. Testbench
============

The top-level testbench ``trigger_engine_tb`` drives every port of
``trigger_engine`` and checks what the block does at its ports and
registers. It is written from the Trigger Engine Interface Specification
alone. The stimulus of a run and most of its expected results come from a
program that the reference model writes, and the testbench adds the checks
that depend on the cycle at which the block acts.

``clk`` runs at the period given by ``+period_ns`` (1.17647 ns), and
``ring_clk`` at 10 ns with its first edge 3.718 ns after time zero, so the
two clocks have no common phase. Both resets are low from time zero and are
released after 8 rising edges of ``ring_clk``, the minimum length, so every
run starts with both resets at their minimum length from a random start. No
output is judged before the 6th ``clk`` edge of that reset, and no ring word
before the 6th ``ring_clk`` edge. Inputs are driven at the falling edge of
their clock and outputs sampled at the rising edge. A watchdog ends a run
after 2 ms of simulated time.

A run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every failed check prints a
``BENCH ERROR`` line with the ``clk`` cycle, the ``ring_clk`` cycle and the
program section, and a run stops after 20 of them. ``+trace`` prints the
core ports in every cycle in which one of them is valid.

2. Programs and Reference Model
===============================

``model/reference.py`` models the block at the level of transfers. It holds
the 1,024 counters modulo 2^48, the descriptor and put-field memories, the
armed-trigger table of ``ENTRIES`` (32) entries with their free, armed and
fired states, the launch FIFO of four places, the round-robin pick and the
status registers. Commands, events and ring accesses are applied in the
order of the calls, and after each call every due fire is picked and walked
at once. An install takes the current counter values, which is what a probe
returns when the counters do not fall between the install and the probe.

``model/make_cases.py`` writes one program for each run into ``tests/cases``
(``python3 model/make_cases.py``, with ``--entries N`` for another table
size). Each line of a program is one operation of 192 bits, read by
``$readmemh``. Operations that queue a command, an event, a ring word or an
expected put take no time. Waits, drains, ring responses and the testbench's
own procedures block. The generator places every expected put ahead of the
stimulus that causes it, because the testbench reads all the non-blocking
operations of a segment in one step.

Expected results come from the places listed below.

==================================  ==========================================
Result                              Source
==================================  ==========================================
Puts, their order within a chain    reference model, in the program
Register values                     reference model, in the program
Counter values                      reference model, shown through a
                                    descriptor at the value that fires and one
                                    at the value plus one that does not
Outcomes that the specification     alternatives in the program, of which
leaves free                         exactly one must arrive
``FIRES`` and ``LAUNCHES`` after    puts counted at the launch port
loops and procedures
Cycle bounds, resets, ring slots,   testbench, from its own transfers
counter-write races, put-field
writes around a reset
==================================  ==========================================

Descriptor 2040 and counter 1016 belong to the testbench's procedures and
are never used by a program. A procedure finds a counter's value by arming
descriptor 2040 at thresholds chosen by binary search. The directed
procedures of section 4 run after the program of their run, each from a core
reset, and write every descriptor and counter that they use.

The ``probes`` and ``chains`` runs end with directed entry checks that the
testbench writes itself, because each needs its stimulus placed to the cycle
against the block's own transfers. They start from a core reset, so the
table is empty and the pick pointer stands at entry 0, and they use
descriptors from 1024 and counters from 512. Descriptors that never fire
hold the entries below the one under test, and every check is repeated in
all 32 entries. Each expects the puts it names and no other, so a put that
comes early, or a put of a successor that a disarm has stopped, fails the
run.

3. Runs
=======

The runs below make up the bench of ``design.json``. Times are seconds of
processor time on the RTL in Verilator, from the bench check of the whole
sign-off run of run release_1_0, 5.9 s for all twelve.

====================  ===================================================  ==========  ======
Run                   Covers                                               Findings    s
====================  ===================================================  ==========  ======
``workload``          24 ring-step chains of 40 steps, receive events      R1 R2 R7    0.19
                      leading transmit events by 12 cycles, two events to
                      different banks and one put in every cycle; figures
``samebank``          the same with every send counter in bank 0 and       R1          0.10
                      every receive counter in bank 1, rate checked
``stalls``            random and long ``launch_ready`` stalls, backlog     R2          0.15
                      leaving one put a cycle, chain order under stalls
``banks``             bank conflicts, back-to-back and two-port updates    R1          0.59
                      of one counter, every entry against updates of
                      other counters, large values in every bank, counter
                      write against events on its counter, counter write
                      under a transmit stream, wrap modulo 2^48,
                      ``EVENT_FLAGS``, counter reset and re-arm,
                      ``WRITE_WAIT`` changed during a wait
``probes``            probe finding the threshold met, late probes on      R1 R6 R7    1.51
                      either counter at several ``PROBE_WAIT`` values,
                      dropped probe, update in each cycle around the
                      install, one counter met around the install in
                      every entry, links and disarms in every entry, late
                      and left-over probes in every entry, both counters
                      in one bank, one counter watched by several
                      entries, successor completed during its
                      predecessor's walk, fired entry not firing again,
                      counterexamples C1 and M2, ``PROBE_WAIT`` changed
                      during a wait; directed, in every entry and on
                      both counters: a successor installed with one
                      counter met by its predecessor's completing update
                      (section 901), and a probe issued in the cycle of
                      that update that returns after the successor's
                      install (section 902)
``table``             full table, refused arm followed by a counter        R3 T8       0.08
                      write, disarm and re-arm, disarm with no match, one
                      descriptor in two entries, bad commands,
                      round-robin order of fires due together
``chains``            disarm of fired, walking and successor entries (in   R3 R8 T2    0.63
                      every entry), disarm around a fire, left-over probe
                      behind a stream, disarm of a whole chain, counter
                      write before a successor's install, loops of one
                      and three descriptors, link writes to idle, armed
                      and walked descriptors, put-field writes under
                      load, ``ARM`` under a pick in every cycle;
                      directed, in every entry: the successor of an entry
                      disarmed at its pick while a link write holds the
                      walker (section 903)
``ring``              every register, writes to every type, bad            R4 T16      0.42
                      addresses, ``BUSY``, words for other nodes under
                      traffic, responses in empty slots, register writes
                      against updates
``resets``            each reset alone and both together in                R4 R5       0.19
                      mid-traffic, first-cycle accesses, a put-field
                      write withdrawn while the port is not ready, a
                      request waiting at a core reset, longer resets
``resets`` seed 2     the same with other reset phases                     R4 R5       0.19
``crossing``          84 trials of a core, ring or both resets at every    R4          1.17
                      3rd ``clk`` cycle from 1 to 82 after a request is
                      taken, a read or a write under each
``crossing`` seed 2   the same, offsets moved by one cycle and the read    R4          0.71
                      and write variants swapped
====================  ===================================================  ==========  ======

4. Checks
=========

Every run applies the checks below.

=====================================  =======================================
Check                                  Compares
=====================================  =======================================
Puts                                   each put with the next expected put of
                                       its chain, or with a free alternative;
                                       a put that matches neither fails, and a
                                       drain fails on a missing put
Early puts                             no put of a descriptor before the
                                       events seen at the ports meet both of
                                       its thresholds since it was armed
Launch port                            ``launch_valid`` and ``launch_data``
                                       held until the transfer, bits 143:139
                                       zero
Timed puts                             a put after a forced probe no earlier
                                       than ``PROBE_WAIT`` and no later than
                                       ``WRITE_WAIT`` + 6 + ``PROBE_WAIT`` +
                                       24 cycles after its ``ARM``
Rates                                  at least two accepted events and one
                                       put a cycle over the windows of
                                       ``workload`` and ``samebank``, and a
                                       stall backlog of 24 puts in 24 cycles
Event to put                           at most 8 cycles for every event that
                                       qualifies (section 5)
Command wait                           the command after a waiting counter or
                                       put-field write taken within
                                       ``WRITE_WAIT`` + 8 cycles, and after an
                                       ``ARM`` within ``WRITE_WAIT`` + 10
Counter write race                     the events applied after the write are
                                       the latest ones, those taken before the
                                       write's transfer come before it, and
                                       those taken ``WRITE_WAIT`` + 4 cycles
                                       after it come after it
Loops                                  puts in loop order until the disarm,
                                       none 16 cycles after it (64 for a loop
                                       of three); new put fields never before
                                       their write's transfer, always after
                                       ``WRITE_WAIT`` + 8 cycles, and never old
                                       after new
Core reset                             readies low from the 5th edge, no
                                       ``launch_valid`` from the 6th, readies
                                       low for 128 edges after the rise and
                                       high by edge 140, register and counter
                                       values reset, put-field writes kept,
                                       withdrawn writes not applied
Ring slots                             every word that is not a request to
                                       node 1 forwarded unchanged one cycle
                                       later, requests forwarded during a ring
                                       reset, taken or answered in their own
                                       slot otherwise, responses only in empty
                                       slots and only to a taken request
Ring responses                         node, tag, write and address kept,
                                       status allowed by the state of both
                                       domains, zero data for writes and
                                       errors, read data equal to the register
=====================================  =======================================

The windows that the testbench allows around a reset follow the ranges of
the specification (section 3.2). A request to this node sampled at the 4th
or 5th ``ring_clk`` edge after either reset pin falls, at the 4th or 5th edge
after ``rst_n`` rises, or at the 5th edge after ``ring_rst_n`` rises, may
meet either state. A request in the 5th and one in the 6th edge after a ring
reset must give either a forwarded word and a served request, or a served
request and ``BUSY``. After a core reset a request that was waiting may be
answered ``OK`` or ``CORE_RESET``, and an ``OK`` read must carry the
register's value from before the reset. A put-field write that was
transferred within ``WRITE_WAIT`` + 8 cycles of a core reset may or may not
reach the SRAM, and any other put-field write must have reached it.

The directed procedures below check behaviour that the programs do not
reach. Each one runs at the end of its run, from a core reset, and times
its own transfers.

=====================  =============  ========================================
Procedure              Run            Checks
=====================  =============  ========================================
Counter re-arm         ``banks``      Counter c stands at 1,000, is written
                                      to 0, and a descriptor waiting for 5 on
                                      it is armed. Without an event on c it
                                      fires exactly at the 5th completion,
                                      also with the ``ARM`` ``WRITE_WAIT`` +
                                      4 cycles after the write and with the
                                      write held by a transmit stream. One
                                      event on c is swept from 8 cycles
                                      before the write's transfer to 8 after
                                      the ``ARM`` on either port, and across
                                      a held write's issue on the receive
                                      port. The descriptor fires once, at
                                      the 5th completion for an event applied
                                      before the write, at the 4th for one
                                      applied after it (either where the
                                      order is free), and before any
                                      completion only where section 4.3 of
                                      the Interface Specification leaves it
                                      free. A put that follows a completion
                                      comes within 8 cycles of it.
``WRITE_WAIT`` change  ``banks``      A counter write under a transmit stream
                                      is forced exactly the bound after its
                                      transfer at 16, 5 and 32 (field 0).
                                      ``CONFIG`` is then written during the
                                      wait (32 to 1, 32 to 24, 8 to 32, 16 to
                                      4) at several delays. Every forced
                                      wait must follow from the old bound
                                      until the write acts and the new bound
                                      against the age already reached after
                                      it, with one delay from the request's
                                      take to the write's effect, give or
                                      take a cycle, for every trial, ending
                                      before the response.
``PROBE_WAIT`` change  ``probes``     The same for a probe in a bank busy in
                                      every cycle, forced at 64, 20 and 128
                                      (field 0), and changed from 128 to 1,
                                      127 to 100, 5 to 100, 20 to 100, 64 to
                                      30 and 40 to 10.
``ARM`` under picks    ``chains``     Twelve loops of one descriptor, whose
                                      counters are updated in every cycle,
                                      keep a pick with a successor read in
                                      every cycle. An ``ARM`` under them must
                                      let the ``DISARM`` behind it in within
                                      ``WRITE_WAIT`` + 10 cycles and never
                                      fire, a second ``ARM`` must fire once,
                                      every loop must launch again within
                                      twice ``ENTRIES`` cycles until its
                                      ``DISARM``, and none after 16 cycles.
Register meets         ``ring``       A ring write clears ``REFUSED_ARMS``,
update                                ``BAD_COMMANDS`` or two
                                      ``EVENT_FLAGS`` bits while a refusal, a
                                      bad command or two events are swept
                                      across it, one ``clk`` cycle a trial.
                                      ``REFUSED_ARMS`` and ``TABLE_FULL``
                                      read 0 and 0 or 1 and 1, every count
                                      is 0 or 1, an update after the
                                      response always counts, the other
                                      flags stay, and each sweep must cross
                                      the write.
Round-robin order      ``table``      32 descriptors fill entries 0 to 31,
                                      and groups of entries fall due in one
                                      cycle, two of them while
                                      ``launch_ready`` is low and the launch
                                      path is full. Puts leave in the exact
                                      order of a pointer that starts at
                                      entry 0 and moves past each pick, one a
                                      cycle within a group.
=====================  =============  ========================================

The cycle at which a ring write acts in the core is not seen at the ports.
The ``CONFIG`` checks therefore fit that cycle from the trials, and the
register checks can show the rule of a write and an update in one cycle only
where one refusal moves two fields (``REFUSED_ARMS`` and ``TABLE_FULL``). For
the counters and ``EVENT_FLAGS`` they show that no update is lost or counted
twice around the write.

5. Figures
==========

The ``workload`` run prints ``FIGURE updates_per_cycle`` and ``FIGURE
launches_per_cycle``. Each is the number of transfers over the cycles from
the first to the last transfer of the window, truncated to three decimals.
Every run that measures a latency prints ``FIGURE event_to_put_cycles``, the
largest latency of that run.

An event qualifies for the latency when all of the following hold:

* it is the event whose counter update first makes both thresholds of an
  armed descriptor met, by the testbench's own count of the counters,
* its port's ready stays high for the three cycles after its transfer,
* the descriptor was armed at least ``WRITE_WAIT`` cycles before it, or 7
  cycles before the next command was taken, or its predecessor's put stood
  on the port no later than the event,
* at most two other fires fell due ahead of it, counted by a model of one
  pick a cycle,
* ``launch_ready`` was high from 8 cycles before the event to the put, and no
  reset, and no descriptor write under a load of 8 or more puts, fell in that
  time,
* for an event that arrives within 8 cycles of its predecessor's put, no
  other put appeared from 4 cycles before that put, and the descriptor's
  other threshold was not already met when the predecessor's put appeared
  (that flag needs a probe, as in counterexample C7),
* no counter write of either counter in the 24 cycles before the install
  replaced a value that met its threshold.

The latency counts from the edge at which the event was accepted to the edge
at which its put first stood on the port.

6. Review Findings
==================

The findings of the design review that a testbench can show are checked as
listed below.

=====  ==========================================================================
No.    Check
=====  ==========================================================================
R1     ``workload`` and ``samebank`` at two events a cycle with no bank conflict
       (``BANK_CONFLICTS`` reads 0); late, dropped and cancelled probes in
       ``probes`` and ``chains``
R2     ``stalls``: no put lost, repeated or reordered within its chain under
       random and long stalls, and a backlog of 24 puts in 24 cycles
R3     ``table``: an arm refused on a full table, counted, with ``TABLE_FULL``
       set, followed by the counter write that it would have blocked; disarm and
       re-arm; loops stopped by a disarm in ``chains``
R4     ``crossing``: each reset alone and both together at two of every three
       ``clk`` cycles of a ring transfer, at the minimum length, with the first
       access after each reset and a check for a repeated access and for stale
       read data
R5     ``resets``: readies low before the logic enters reset, a write withdrawn
       while ready is low never applied, put-field writes accepted before the
       reset kept, ring words forwarded unchanged through a ring reset
R6     ``probes``: both counters incremented past their thresholds across the
       fire and the install, with exactly one put and no put of the successor;
       the early-put check in every run
R7     ``probes``: three entries completed by one event leave in three cycles,
       each within 8 cycles; the figure of every run
R8     ``chains``: link writes to an idle, an armed and a walked descriptor, the
       last with both outcomes allowed and no partial word
R9     not a testbench matter (power and IR drop)
R10    not a testbench matter (floorplan)
=====  ==========================================================================

7. Model Counterexamples
========================

The counterexamples of the Murphi models (Trigger Engine Ordering Models,
section 7) are replayed as listed below. A new one is entered as a list of
steps in ``COUNTEREXAMPLES`` of ``model/make_cases.py``, and the ``probes``
run replays it with the reference model's expected puts.

=====  ======================================================================
No.    Test
=====  ======================================================================
M1     ``chains`` section 1: a fire held by a full launch path, then disarmed,
       leaves no put
M2     ``COUNTEREXAMPLES`` entry M2 in ``probes``; left-over probes in every
       entry in ``probes``; the left-over probe behind a stream in ``chains``
M3     the same tests: the next install must still fire
M4     ``chains``: both descriptors of a chain disarmed around the head's fire,
       with the head's put free and no put of the successor
C1     ``COUNTEREXAMPLES`` entry C1 in ``probes``
C2     ``banks``: a counter write under a transmit stream to its own bank and
       to another bank is taken within ``WRITE_WAIT`` + 8 cycles
C3     as M2, with the disarm at delays of 0 to 5 cycles
C4     as M3
C5     ``probes``: a successor completed during its predecessor's walk, within
       8 cycles
C6     ``chains``: a counter write that lowers a counter just before a
       successor's install; whether the install counts the old value is free
       (Interface Specification, section 10), so the successor may fire at
       either of the next two events
C7     section 5: such an event is not counted, and the put must still come
=====  ======================================================================

8. Checks Seen to Fail
======================

Each check of the testbench was seen to fail on a bad input. The
counter-fed checks failed on the RTL of the block as it stood while the
testbench was written: a ``DISARM`` of a successor left an armed entry's
link in place (``chains`` section 2, unexpected put of descriptor 13 at
cycle 863), a 25th ``ARM`` was taken while the specification then stated 24
entries (``table``, ``REFUSED_ARMS`` read 0 at cycle 611), and a loop of
three ran on after one disarm (``chains``, 18 cycles after the disarm at
cycle 10885). The other checks failed in private copies of the testbench
with one bound moved, as listed below.

==============================  ==============================================
Change                          Failure
==============================  ==============================================
latency bound 5                 ``workload``: event to put took 6 cycles
event rate three a cycle        ``workload``: event rate 2.000, below bound
ready check from the 2nd edge   ``resets``: a port is ready 1 edge into a
                                core reset
thresholds compared with >      ``workload``: put before the events meet its
                                thresholds
node number 2                   ``ring``: request fits no allowed answer,
                                ring word not forwarded unchanged
re-arm window of three cycles   ``banks``: descriptor 1900 fired after 0 of
                                its 5 completions (event at offset -2)
wait restarted at a ``CONFIG``  ``banks``: no one delay of the ``CONFIG``
change                          write explains every forced wait
==============================  ==============================================

The directed procedures were also run on private copies of the RTL with one
fault, as listed below.

==============================  ==============================================
Fault                           Failure
==============================  ==============================================
``TABLE_FULL`` cleared ahead    ``ring``: ``REFUSED_ARMS`` reads 1 with
of a refusal in one cycle       ``TABLE_FULL`` 0 (two offsets of the sweep)
pick of the lowest fired entry  ``table``: puts from entries 3 9 17 30 0 5 ...
without the pointer             against 3 9 17 30 31 0 5 ...
==============================  ==============================================

The mutant check of the sign-off command caught 27 of 30 mutants drawn over
all modules and 17 of 20 in control logic before the directed entry checks,
and catches 28 of 30 and 19 of 20 with them (section 9).

9. Mutant Survivors
===================

The mutant check draws its mutants from the RTL alone, so the bench of
commit 3deea27 met the same 50 mutants as the bench before it. Six of them
had survived. Each was built into the bench from the check's own mutant
netlist and run in all twelve runs with the directed entry checks. A caught
mutant fails the run named below, and with no mutant on every run passes.
The check itself (``--only mutants``, output folder ``so_mutants``, 599 s)
then caught 28 of 30 mutants drawn over all modules and 19 of 20 in control
logic, against bars of 26 and 14. The same draw gave the same count and the
same three survivors on the RTL with the walk queue fix, both in an
``--only mutants`` run and in the whole sign-off runs of run release_1_0.

The survivors and their outcome are listed below.

=====  ===============================  ==============================  ===================
No.    Mutant                           Run and check                   Outcome
=====  ===============================  ==============================  ===================
0      entry 18 fires at an install     ``probes`` section 901: a       caught, put of the
       with only its receive flag set   successor installed in entry    successor before
       (``install_send_reached`` stuck  18 with only its receive        its send counter
       at 1 in ``install_fires``)       counter met by the              is met
                                        predecessor's completing
                                        update must wait
2      bit 19 of the walker's staged    ``chains`` section 903 takes    survives, no input
       entry select stuck at 1 at       every entry through the queue   reaches it
       every read                       of walks                        (section 9.1)
7      test enable of the clock gate    none                            survives, changes
       of put-field SRAM 4 stuck at 1                                   power only
                                                                        (section 9.3)
95     entry 2 takes the receive        ``probes`` section 902: a       caught, put of the
       probe value of any install       receive probe issued in the     successor before
       (generation compare stuck at 1)  cycle of the completing update  its receive counter
                                        returns after the successor's   is met
                                        install in entry 2
105    entry 9 is armed at the read of  ``chains`` section 903 takes    survives, no input
       its queued walk                  entry 9 through the queue of    reaches it
                                        walks twice                     (section 9.2)
109    entry 8 keeps its queued walk    ``chains`` section 903: the     caught, put of the
       at a pick that cuts its link     successor of entry 8 disarmed   disarmed successor
       (``~link_cut`` stuck at 1)       at its pick while a link write
                                        holds the walker
=====  ===============================  ==============================  ===================

The directed checks repeat each case in all 32 entries, and those of
sections 901 and 902 on both counters, so they do not depend on the entry
that a draw picks.

9.1 Survivor 2
--------------

The staged select acts only through the install select of a chain install,
which is the staged select ANDed with the entries that are reading. An entry
is reading only in the cycle after the read of its own successor, while the
stage holds that read with the select of that entry alone, and it leaves the
state at the next edge, by its install or by a disarm that matches its link
and also cancels the install. Bit 19 of the select therefore counts only
while entry 19 is reading, and then it is set already. This invariant (every
reading entry is the staged entry, with its own successor as the staged
descriptor) was proved by property-directed reachability for the trigger
table, the fire picker and the walker together, with all their other inputs
free and the clock gate of the entry fields replaced by its enable. With the
select wrong in no other bit, no install, output or register can differ.

9.2 Survivor 105
----------------

An entry reaches the read of its queued walk only from the pending state,
after its fire was picked, so its armed flag is already 0 there. The mutant
sets the flag at that read. By the invariant of section 9.1, the next edge
either installs the successor, which loads the armed flag from the install
compare, or applies a disarm that matches the entry's link, which clears it.
In the one cycle between, the entry counts as in use in both designs, it is
not fired, so the fire picker cannot take it, and its probe flags are
overwritten at that edge. The forced flag still reaches two registers when
the disarm frees the entry: the link cut clears the next valid flag, and the
reached flags take their next value. Both belong to a free entry, and both
are loaded again at its next install before the picker or the fire compare
reads them. No port or register outside the entry can see the change.

9.3 Survivor 7
--------------

With its test enable stuck at 1, the clock gate of put-field SRAM 4 passes
every clock edge. The SRAM acts only at an edge at which its chip enable is
high, and the chip enable is the same signal that drives the gate's enable,
so every read and write happens at the same edge as before. At the other
edges the macro model of the bench, of the gate-level simulation and of the
mutant check keeps both the memory and the read data. The gated clock drives
nothing but the macro's clock pin.

The read data is also used when the SRAM was not read at the edge before:
the launch unit loads its head from the put-field mux in every cycle in
which the head may load, even with no put picked, and then drives
``launch_valid`` low. The value loaded is the held read data, the same with
and without the mutant. The change is therefore one of power alone, the
clock pin power of one SRAM (about 2.3 mW at 850 MHz, Trigger Engine
Specification, section 7), and no test can see it. Note that the kit's own
Verilog of the macro drives the read data unknown after an edge with chip
enable low. Under that model the mutant would show only on ``launch_data``
while ``launch_valid`` is low, which the Trigger Engine Interface
Specification leaves undefined.

9.4 Proof of Survivors 2 and 105
--------------------------------

Survivors 2 and 105 are proved to change no output of the trigger table, the
fire picker and the walker taken together, and no register apart from the
ones that sections 9.1 and 9.2 expect to change. The proof is a miter of two
copies of the three modules, connected as in the top with 32 entries. One
copy holds the RTL as written and the other the mutant. Every input of the
group is free and shared by both copies, the descriptor SRAM read data and
the reset included. Both copies start with every register at 0. The miter
asserts in every cycle that the copies agree on the 19 ports that leave the
group and on every register except the ones in the table below.

============  ============================================================
Survivor      Registers left out of the compare
============  ============================================================
2             bit 19 of the staged entry select
105           in entry 9: the armed flag, the next valid flag and both
              reached flags
============  ============================================================

The four flags of entry 9 are compared where section 9.2 says they count.
The armed flag must agree in every cycle in which the entry is not reading,
and the next valid and reached flags in every cycle in which the entry is
not free.

The invariant of section 9.1, and the rule that an entry is in at most one
of the states armed, fired, pending and reading, are asserted on the
original copy. They are proved together with the miter and never assumed.

Both copies are built from copies of the RTL with two patches applied, and
the RTL itself is not changed. The first patch replaces the clock gate of
the entry fields by its enable, so the fields load at the ``clk`` edge of a
cycle with ``install`` high, and the proof has a single clock. The second
adds each mutant as a line selected by its own define.

Yosys builds the miters and SymbiYosys proves them with ABC. Signal
correspondence (``scorr``, one-step induction over the signals that
simulation finds equal) proves every assertion of both miters, and the PDR
run that follows has nothing left to prove. The cone holds the 48-bit
threshold compares but no wide sum, and ABC takes them as gates. PDR alone
left the survivor 2 miter undecided after 20 minutes. Induction of depth 3
with z3 proved it in 18 minutes, and Yices at depth 2 had not finished after
12 minutes.

``make survivor-proof-fails`` builds the same miters with two observable
mutants and passes only when bounded model checking of 20 cycles finds both
miters failing. The bad mutants use entry 0, because from a start of zeros
an arm reaches entry 9 or 19 only after every lower entry is taken, and the
bounded search had not reached that depth after 10 minutes. The results of
both targets on four cores are listed below.

=============================  ===========================  =======  ======
Target                         Mutant                       Result   Time
=============================  ===========================  =======  ======
``make survivor-proof``        survivor 2                   PASS     245 s
\                              survivor 105                 PASS     230 s
``make survivor-proof-fails``  bit 0 of the staged select   FAIL     58 s
                               stuck at 0 at every read
\                              entry 0 fired at the read    FAIL     52 s
                               of its queued walk
=============================  ===========================  =======  ======

The first bad mutant drops the install of the successor read for entry 0 in
step 3 of its trace, and the miter fails in step 4 on the descriptor and
reached flags of entry 0. The second fails in step 4 on the fired flag of
entry 0, which the fire picker reads. The tasks of one target run in
parallel, so ``make survivor-proof`` takes 4 minutes and
``make survivor-proof-fails`` 1 minute. A task that ends undecided or
reaches its limit of 1,500 s fails its target.

The proof does not cover the items below.

* Test mode. The test enable of the entry clock gates is not modelled, and
  neither is the gate itself. Survivor 7 is left to section 9.3.
* Power-up values. Registers without a reset start at 0 in both copies, as
  in the proofs of the mutant check, and other equal start values are not
  covered.
* The rest of the block. Its outputs into the group are free, which covers
  every value it can drive, but the modules outside the group are not
  compared.
* The mutant netlists of the mutant check. Each mutant is written in the
  patched RTL from the description in section 9, and no check shows that it
  matches the netlist that the check builds.
* Other table sizes. Only ``ENTRIES`` of 32 is proved.

The proof runs on the 1.0 RTL. On the 1.1 RTL the mutant check caught
survivor 2, and survivor 105 lies in the entry, which release 1.1 does not
change, but the group there also holds the patched walker, on which the
proof was not run.


9.5 Release 1.4 Draw
--------------------

The 1.4 RTL changes the walker, so the check drew its control mutants
anew. On the 1.4 RTL with sections 2800 to 2814 the check caught 29 of 30
mutants over all modules and 18 of 20 in control logic (``make
arm-signoff-source``). The survivors were mutants 7 and 105, as in section
9.3 and 9.2, and mutant 109, ``~link_cut`` stuck at 1 in entry 8's
queued-walk flag. Section 903 caught 109 on the 1.2 RTL through a walk that
a link write queued, but under the 1.4 rule a pick's walk is queued only
when its own SRAM is held or taken by the queue read, so section 2815 was
written for it (section 14). The draft of the 1.4 RTL drew mutant 110, a
receive probe age that wraps past 127 in entry 19, which survived until
section 2814 was written.

10. Not Covered
===============

The bench does not cover the items below.

* Scan shift. ``scan_en`` is held at 0, and the scan chains are tested by
  the shift simulation of the flow.
* ``BANK_CONFLICTS`` under mixed traffic. It is compared exactly where the
  count follows from the specification (isolated pairs, forced probes and
  writes, conflict-free streams) and within bounds for streams into one bank.
* A ring that carries no empty slot for 64 cycles. The driver leaves one at
  least every 16 cycles.
* Counters that approach 2^48 under events, other than by a counter write.
* The exact cycle at which a ring write acts. A write to a counter or to
  ``EVENT_FLAGS`` that meets an update in one cycle is therefore checked only
  for a lost or doubled update (section 4).

11. Open Misses and Fixed Misses
================================

The ``chains`` run failed on the RTL of commit 62c5ac7. Under a pick in every
cycle, a walk that waits in the walker's queue could wait without limit:
after a forced ``ARM`` had taken the walker, the queue was never empty again,
every later pick's walk joined it, and the lowest-numbered waiting entry was
always read first. The loops in entries 0 to 2 refire every 3 cycles, so the
loops in entries 3 to 11 each launched once and then nothing for 205 to 341
cycles (``loop 3 launched nothing for 341 cycles from cycle 18766``). The
walker now reads queued walks round-robin, and all twelve runs pass on that
RTL (bench check of the sign-off command, run on the commit of the fix and
on the merged bench). With the old walker put back, the check fails again
with the same message.

Two items stood open in release 1.0. A ``WRITE_LINK`` write paused the
walker, so a walk picked in that cycle queued and its put could come 15
cycles after its event (Trigger Engine Design Review, section 5, U3). Release
1.1 fixes it, and section 12 gives its checks. The bench does not pin the
exact cycle of a forced probe that meets an update of its counter (U6), which
stays open in the bench.

12. Release 1.1 Checks
======================

Release 1.1 holds the walker's reads only of the trigger-word SRAM that a
descriptor command addresses (``eco/walker/rtl.patch``), and the testbench
patch of the release (``eco/walker/tb.patch``) checks it. Four directed
procedures run at the end of the ``chains`` run, after ``ARM`` under picks,
each from a core reset. They push every event and command so that the port
takes it at a planned edge. The walker's read in each cycle then follows from
the pipeline of the Trigger Engine Specification, section 5: the event taken
at edge E completes its descriptor, whose pick at edge E + 5 reads the
successor's trigger word. The testbench places each successor in the SRAM
that it wants read in that cycle, by the descriptor's bits 2:0.

The procedures are listed below.

=====================  =======  ============================================
Procedure              Section  Checks
=====================  =======  ============================================
``WRITE_LINK`` stream  2600     Two chains of 75 descriptors take turns on
                                one transmit event a cycle, so a fire is
                                picked and a successor read in every cycle.
                                49 ``WRITE_LINK`` commands follow one another
                                three cycles apart, each to an SRAM that the
                                walker reads in neither its read nor its
                                write cycle. Every put must come within 8
                                cycles of its event.
Forced commands        2601     The same chains with ``WRITE_WAIT`` at 2
                       2602     and at 5. ``WRITE_TRIGGER`` and
                                ``WRITE_LINK`` commands alternate, each to an
                                SRAM that the walker reads in every cycle of
                                its wait and not in the cycle in which it is
                                forced (nor in the write cycle of a link).
                                A ``DISARM`` behind each command must be
                                taken ``WRITE_WAIT`` + 2 cycles after it, or
                                + 3 after a ``WRITE_LINK``, which shows the
                                forcing. Every put must come within 8
                                cycles of its event.
Held pairs             2603     A chain alone in the table, its head
                                completed by a transmit event and its
                                successor by a receive event 0 to 3 cycles
                                later. A command holds an SRAM at the
                                successor's read: the write cycle of a
                                ``WRITE_LINK``, a forced ``WRITE_TRIGGER``,
                                or the read or the write cycle of a forced
                                ``WRITE_LINK``. With ``WRITE_WAIT`` at 1 a
                                forced command waits one cycle, against the
                                read of a helper chain's successor in its
                                SRAM. The successor lies in another SRAM
                                (bound 8) or in the command's SRAM, a true
                                conflict with the walker otherwise idle
                                (bound 16).
=====================  =======  ============================================

Each procedure checks every put as listed below.

======================  ====================================================
Check                   Compares
======================  ====================================================
Puts                    each descriptor launched exactly once, with its own
                        put fields, and no other put
Event to put            from the edge at which the completing event was
                        taken to the edge at which the put first stood on
                        the port, against the bound of the procedure
Stimulus                every event taken at its planned edge with no bank
                        conflict, every command at its planned edge, and the
                        ``DISARM`` behind a forced command at its gap
======================  ====================================================

The latencies of these puts, but for the true conflicts, enter the
``event_to_put_cycles`` figure of the ``chains`` run before any of them is
judged, because the figure measures the bound of 8 cycles. A separate line
gives the worst true conflict. A trial reports each kind of
miss once, at its first case, with the number of cases. The ``chains`` run
prints the worst latency of each trial, and of each pair case by offset.

On the release 1.0 RTL every procedure fails. The first put over the bound
comes 9 cycles after its event in the ``WRITE_LINK`` stream, and the pairs
with the command on another SRAM take 15 and 16 cycles, as in finding U3
(Trigger Engine Design Review, section 5). On the 1.1 RTL the streams take
at most 6 cycles and the pairs on another SRAM at most 8. The true conflicts
take up to 16 cycles where the successor's event comes less than the read's
delay after its head's event. The late install then no longer holds the
completing update in its three edges of bus history, and the flag waits for
a probe. A first draft of the check bound them at 10 cycles and failed, and
the bound of 16 cycles comes from that diagnosis (run walker_bench).

The mutant check of the 1.1 level (development run of the base with the ECO,
outside the repository) caught 29 of 30 mutants and 18 of 20 in control
logic. Survivor 109 (``~link_cut`` stuck at 1 in entry 8's pending flag),
which the directed check of section 903 caught on the 1.0 RTL, survived:
that check relied on a ``WRITE_LINK`` write holding every walker read, and in
1.1 its link addressed another SRAM than the walk's. The check now links a
descriptor in the SRAM of the first fire's successor. A copy of the patched
RTL with that mutation in every entry passed all twelve runs with the old
check and failed ``chains`` with 20 errors with the new one (``section 903:
unexpected put``, the put of the disarmed successor). Survivors 7 and 105
are those of section 9.


13. Release 1.2 Checks
======================

Release 1.2 holds only the picks of the put-field SRAM that a forced
``WRITE_PUT`` addresses, and keeps the round-robin pointer in that cycle
(``eco/put/rtl.patch``). The testbench patches of the release
(``eco/put/tb.patch`` and ``eco/put/tb_bounds.patch``, applied after the
1.1 patch) add seven directed
procedures at the end of the ``chains`` run, after the 1.1 checks, each from
a core reset. As in section 12, every event and command is taken at a
planned edge. The fire completed at edge t is picked at edge t + 5, and the
testbench places each descriptor in the put-field SRAM that the pick of that
edge is to read.

The procedures are listed below.

======================  =======  ============================================
Procedure               Section  Checks
======================  =======  ============================================
Forced ``WRITE_PUT``    2700     Two chains take turns on one transmit event
stream                  2701     a cycle, so a fire is picked in every
                                 cycle. With ``WRITE_WAIT`` at 2 and at 5,
                                 writes to put-field SRAM k come in groups:
                                 one write waits against picks of SRAM k and
                                 is forced where another SRAM is picked, two
                                 writes to two SRAMs are forced back to back,
                                 and one forced write holds a pick of SRAM k.
                                 Puts that no write holds must come within 8
                                 cycles, and held picks within 9.
No launch credit        2702     The same stream at ``WRITE_WAIT`` 2, with
                                 ``launch_ready`` low for 12 cycles, so the
                                 forced edge has no credit. Puts within 8
                                 cycles of the stall are not timed.
Fires due together      2703     In each of the eight SRAMs, two fires in
                                 SRAM k and one in another SRAM, with a write
                                 forced where both SRAM-k fires are held and
                                 nothing is picked. The later SRAM-k fire
                                 leaves at the bound of 9.
Fire held at its turn   2704     Self-linked loops in 30 entries are picked
                                 one a cycle in entry order. A fire in entry
                                 16 (SRAM 0) falls due just after its turn,
                                 and four ``WRITE_PUT`` commands to SRAM 0,
                                 one a round at ``WRITE_WAIT`` 16, are forced
                                 at its turn. Its put must come within 37 +
                                 w cycles, where w counts the forced writes
                                 to its SRAM in its wait (the 8-cycle bound
                                 and ``ENTRIES`` - 3 more picks). A fire in
                                 entry 17 (SRAM 1) must come within 8.
Two writes in one       2705     In each of the eight SRAMs, three fires in
wait                             entries 0 to 2 fall due together in SRAM k,
                                 just after the pick of a helper in entry 3.
                                 With ``WRITE_WAIT`` at 1, a write to
                                 SRAM k is forced where all three are held,
                                 and a second one three cycles later, after
                                 two picks, where the last fire is held
                                 again. That fire must come within 10 cycles
                                 and must reach 10, or the trial did not hold
                                 it twice. In some trials, by seed, the first
                                 fire lies in another SRAM and falls due a
                                 cycle later.
Fire at its turn        2706     In each of the eight SRAMs, two fires ahead,
beside a held pick               then a fire T in another SRAM and a fire H
                                 in SRAM k, in either order, all due
                                 together. A write to SRAM k at
                                 ``WRITE_WAIT`` 1 is forced at the turn of T,
                                 or of H just ahead of it. T must come within
                                 8 cycles, and H within 9, ahead of a fire
                                 of another SRAM that falls due in the cycle
                                 after the write.
======================  =======  ============================================

Each procedure checks that every descriptor is launched exactly once, that
a descriptor picked after a write carries the new fields and every other
descriptor its own, and that each command after a write (a ``DISARM``, or
the second write of a pair) is taken ``WRITE_WAIT`` + 2 cycles after it,
which shows the forcing. Puts that no forced write to their own SRAM delays
enter the ``event_to_put_cycles`` figure. Held picks stay out of it, with a
``NOTE`` line of their own, as do the true conflicts of section 12.

On the release 1.1 RTL, sections 2700 to 2702 fail (the first put over the
bound takes 9 cycles, and the figure of the ``chains`` run is 17 cycles),
section 2704 fails with a put from SRAM 1 at 9 cycles, and section 2706
fails in every SRAM, with T at 9 or 10 cycles against its bound of 8.
Section 2705 passes on the 1.1 RTL, because no fire of another SRAM is due
in its forced cycles, so pausing every pick there delays nothing more. On
the 1.2 draft without the pointer rule, section 2704 failed with a held fire
at 156 cycles against its bound of 41, which is finding P1 of the Trigger
Engine Design Review, section 7. A copy of the 1.2 RTL whose pointer moves
in the forced cycle fails section 2706 where H is ahead of T, with H at 10
cycles against 9. A copy whose hold lasts two cycles fails sections 2700
to 2703 and 2705, the latter with the twice-held fire at 11 cycles against
10, and section 2706 when run alone, with H at 10 cycles against 9. A
copy that holds the picks of every SRAM fails as the 1.1 RTL does. On the
1.2 RTL all twelve runs pass: puts that no write holds take 6 cycles, picks
held once at most 9, the fire held twice exactly 10 in every SRAM, T 8 and
H 9 in every SRAM of section 2706, and the fire of section 2704 36 cycles
against 38 (runs put_bench and put_bounds).

The 1.2 RTL is in the release 1.3 layouts (Trigger Engine Specification,
section 9). Its bench runs in CI on the patched copy, and the sign-off
command's netlist simulation ran all twelve runs, from four start states
each, on its resynthesized netlist and on the final netlist of both 1.3
levels, and passed (run put_layout). Its mutant check caught 29 of 30 mutants and 19 of 20 in control
logic, with survivors 7 and 105 of section 9, before and after sections
2705 and 2706 were added (runs put_bench and put_bounds). Section 2704 does not reach its bound
and does the same on every seed. Section 2705 cannot tell a hold of the
written SRAM from a pause of every pick, which section 2706 checks, and
sections 2705 and 2706 hold each fire with at most two writes, one trial
per SRAM, at ``WRITE_WAIT`` 1 only.

14. Release 1.4 Checks
======================

Release 1.4 gives the walker a second read (``eco/arm/rtl.patch``), so that
a forced ``ARM`` delays no walk of another trigger-word SRAM. Its testbench
patch (``eco/arm/tb.patch``, applied after the 1.2 patches) adds directed
procedures at the end of the ``chains`` run, after the 1.2 checks, each from
a core reset, with every event and command at a planned edge as in sections
12 and 13. Every measured successor in sections 2800 to 2807 is complete at
its install only through the oldest of the install's three edges of bus
history, so it leaves exactly at the bound of 8 when its walk is read in its
pick's cycle, and a walk read one cycle late waits for its probe. Every put
that these sections time adds to ``event_to_put_cycles``, and none is
excluded, because no walk reads the ``ARM``'s SRAM from its forced edge on.

The procedures are listed below.

======================  =======  ============================================
Procedure               Section  Checks
======================  =======  ============================================
Forced ``ARM`` beside   2800     With ``WRITE_WAIT`` at 1 and at 16, busy
a pick                  2801     picks read successors in the ``ARM``'s own
                                 SRAM in each cycle of its wait, so that it
                                 is forced. A head is picked at the forced
                                 edge, or one or two edges later, and its
                                 successor, in each of the other SRAMs, is
                                 completed by the head's own event. Every
                                 timed put must come within 8 cycles, and the
                                 ``ARM`` must wait its whole bound.
Mixed busy picks        2802     The same, with every other busy pick reading
                        2803     another SRAM than the ``ARM``'s.
Stream with forced      2804     Two chains pick and read a successor in
``ARM`` commands        2805     every cycle for 300 steps with
                                 ``launch_ready`` high, with 24 (``WRITE_WAIT``
                                 1) or 11 (16) ``ARM`` commands at random
                                 gaps and SRAMs. Every step within 8 cycles.
Walks after a forced    2806     Walks picked in consecutive cycles from the
``ARM``                 2807     forced edge, with the ``ARM`` in each SRAM in
                                 turn. Every step within 8 cycles.
======================  =======  ============================================

The bench cannot see whether an ``ARM`` was forced. Each ``ARM`` has a
``DISARM`` of a spare descriptor transferred behind it, and the gap to it is
at least ``WRITE_WAIT`` + 3 cycles only for an ``ARM`` that waited its whole
bound, and at most ``WRITE_WAIT`` + 10. All eight sections fail on the 1.2
RTL, with 15 cycles at ``WRITE_WAIT`` 1 and 30 at 16 in V2's case, and the
streams and queued walks up to 461 and 48 cycles, and all twelve runs pass
on the 1.4 RTL (run arm_bench). Offsets 1 and 2 of sections 2800 to 2803
pass on the 1.2 RTL by design. The ``ARM``-wait checks were seen to fail on
a copy whose ``ARM`` is taken at once and on one whose ``ARM`` is never
forced. The stress sections never let a forced ``ARM`` meet a walk of its
own SRAM, and only the transmit port carries their events.

Sections 2808 to 2815 follow, from the two reviews and the mutant check of the change (Trigger
Engine Design Review, section 8). They are listed below.

======================  =======  ============================================
Procedure               Section  Checks
======================  =======  ============================================
Loops of one SRAM       2808     Twelve (2808, 2809) or three (2810, 2811)
under forced commands   2809     self-linked loops in one trigger-word SRAM
                        2810     are picked in every cycle, and twelve
                        2811     ``ARM`` commands (``WRITE_WAIT`` 16) or
                                 ``WRITE_TRIGGER`` and ``WRITE_LINK``
                                 commands (``WRITE_WAIT`` 4) of that SRAM
                                 are forced among them. With L loops, the
                                 loop held by each command must launch
                                 again within L + 2 cycles of its held put
                                 for the first command and 2L + 3 for the
                                 later ones, and every loop at least once in
                                 every 2L + 3 cycles (interface
                                 specification, section 7.3).
Late walks              2812     A head's successor S in SRAM x is held by a
                                 command on x in five ways: a forced
                                 ``ARM`` with a helper whose successor owes
                                 probes, the same with that successor
                                 complete, a walk queued ahead by a forced
                                 ``WRITE_TRIGGER``, two queued ahead by a
                                 forced ``WRITE_LINK``, and S held itself
                                 behind one queued walk. At k = 0 to 3, S
                                 must put exactly 14 + d - k + n cycles
                                 after its event for k < d, which gives
                                 17, 16, 16, 18 and 17 at k = 0 (15, 15,
                                 15, 16 and 16 with the release 1.7 probe
                                 order, section 17.2), and within 8 for
                                 k >= d. These are true conflicts and
                                 stay out of ``event_to_put_cycles``; the
                                 helpers and heads enter it at 8.
``ARM`` beside picks    2813     Section 2300 with its loops, held descriptor
of its own SRAM                  and armed descriptor in one SRAM, so that
                                 both ``ARM`` commands are forced, with the
                                 checks of section 2300.
Probe past its wait     2814     In the ``probes`` run, with ``PROBE_WAIT``
                                 0 (128 cycles): for each entry e from 1 to
                                 31, a head's successor installs into e and
                                 an ``ARM`` into e - 1 at one edge, and both
                                 owe a receive probe of a bank that a
                                 stream keeps busy. Both must launch once,
                                 128 to 174 cycles after the ``ARM`` and at
                                 most one cycle apart.
``DISARM`` at the pick  2815     In each trigger-word SRAM x, with
of a queued walk                 ``WRITE_WAIT`` 1, a forced ``WRITE_LINK`` of
                                 x queues two walks, and a head in entry 8
                                 is picked, with next link D in x, while
                                 the queue read takes x and a ``DISARM`` of
                                 D acts. Entry 8 must be freed (``STATUS``
                                 shows only the 5 fillers in use), and D
                                 must not launch after its ``DISARM`` when a
                                 later event completes it.
======================  =======  ============================================

On the draft of the change in which the direct read won the SRAM, sections
2808 to 2811 fail (a held loop launched again after 454 cycles), 2812 fails
in its queued kinds (8 cycles, not 16 and 18), and 2813 finds loops that
launch nothing for 217 cycles. Section 2812 also failed on copies with four
and with two edges of history, and on copies whose commands or ``ARM``
commands are forced at once. Section 2814 fails on the 1.2 RTL, whose
walker never installs twice at one edge, and on a copy whose receive age
wraps past 127 in entry 19, the control mutant that survived the first 1.4
bench (``puts 137 and 265 cycles after the ARM``). Section 2813 failed on
copies whose ``ARM`` is taken at once or forced late, and whose ``DISARM``
matches nothing. The 1.2 RTL passes sections 2808 to 2813. The bench cannot
see the queue read, so a held loop's bound is judged on its loop's next
put, and with twelve loops a walk read up to about 10 cycles late would
pass, where the three-loop trials catch one more than 3 cycles late. The n
of section 2812 was counted from traces of the 1.4 RTL, and section 2814
covers the receive age only, in pairs of entries e - 1 and e.

Section 2815 catches the control mutant that survived the bench with
sections 2800 to 2814, ``~link_cut`` stuck at 1 in entry 8's queued-walk
flag (section 9.5). On a copy with that mutant the ``chains`` run fails
with 16 errors, two in each trial (``STATUS reads 00000601 after the
trial, 6 entries in use, not 5`` and ``successor 1304 launched 177 cycles
after its DISARM``). The bench cannot see the pick or the queue read at the
ports, and the section covers entry 8 and the route through a queued walk
only.

15. The 1 GHz Grade
===================

The 1 GHz grade of release 1.5 is the 1.4 RTL, so the 1.4 bench, its
cases and the cycle model judge it unchanged, and no section was added.
Its development sign-off ran every bench run on its RTL copy (16 of 16),
with 100% of lines and branches covered, 29 of 30 and 19 of 20 mutants
caught, and the bench on the synthesized and final netlists from three
random starts and all ones (24 of 24), with the clock at the grade's
period that its design file gives. The scan shift and reset checks of the project ran on its final
netlist. The bench's figures are clock counts, so the grade's cycle bounds
are those of release 1.4.

16. The Compact Derivative
==========================

The compact derivative of release 1.6 is the 1.4 RTL, so the 1.4 bench, its
cases and the cycle model judge it unchanged, and no section was added. Its
development sign-off (run compact_layout) ran every bench run on the RTL
copy (16 of 16), with 100% of lines and branches covered, 29 of 30 and 19
of 20 mutants caught, and the bench on the synthesized and final netlists
from three random starts and all ones (24 of 24). The scan shift and reset
checks of the project ran on its final netlist, and the reset check on its
RTL.

17. Release 1.7 Checks
======================

Release 1.7 repairs three faults of the 1.4 RTL that tests at its ports
found: a ``DISARM`` acting at the pick edge of its descriptor let the put
leave, probes missed the idle cycles of their banks, and forced probes were
not served oldest first. The testbench patch of the repair
(``eco/arm/repair_tb.patch``, applied after ``eco/arm/tb.patch``) changes
the figure of section 2812 and adds directed procedures, each from a core
reset. Sections 2900, 2901, 2906 and 2912 to 2914 end the ``chains`` run,
and sections 2902 to 2905 and 2907 to 2911 end the ``probes`` run, so the
bench keeps its twelve runs. The event-rate case stays out of the
``workload`` run, whose activity gives the power figure. The rules are
those of the Trigger Engine Interface Specification, sections 7.2, 7.5, 8
and 10, and of decisions D4 and D6 of the Trigger Engine Ordering Models.
Sections 2905 to 2914 are the tests that the Trigger Engine Design Review,
section 11, proposes for its findings Q1, Q2 and Q4 to Q7 and for the
``DISARM`` cases that it lists.

Every section judges the ports only. A successor installs at the edge at
which its head's put stands. An ``ARM`` that the walker takes at once is
installed by the second edge after its transfer (interface specification,
section 4.3), and the sections take that edge as its install, which can
only loosen their bounds. A probe issued in cycle c sets its flag within 4
cycles, and the put stands 2 cycles after the flag. Where the
specification leaves a choice free, such as which of two probes of one age
goes first, or whether a forced probe issues in its first forced cycle or
the next, a section checks the specification's bound and not the cycle that
the RTL gives.

17.1 Procedures
---------------

The procedures for the three faults are listed below.

======================  =======  ============================================
Procedure               Section  Checks
======================  =======  ============================================
``DISARM`` around the   2900     Descriptor A, linked to B, waits on its
pick                             send counter alone, so that its event at
                                 edge E gives its pick at E + 5 and its put
                                 at E + 6, which a trial without a
                                 ``DISARM`` must show. A ``DISARM`` of A is
                                 taken at each edge from E - 1 to E + 9 in
                                 entry 0, and at E + 4, so that it acts at
                                 the pick edge, in entries 1 to 31 behind
                                 fillers. A must launch only for a
                                 ``DISARM`` taken at E + 5 or later, and B
                                 must be installed only for one taken at
                                 E + 6 or later, as ``STATUS`` and an event
                                 that completes B show.
Forced ``WRITE_PUT``    2901     32 self loops in put-field SRAM 5 with
beside loops of its              thresholds of 0 put one a cycle. A
SRAM                             ``WRITE_PUT`` to one of them at
                                 ``WRITE_WAIT`` 1, 3, 10 and 32 must be
                                 forced (the command behind it is taken
                                 ``WRITE_WAIT`` + 2 cycles later) and must
                                 cost exactly one pick in the ``WRITE_WAIT``
                                 + 40 cycles after it. Puts of the written
                                 descriptor carry the new fields once the
                                 write has reached the SRAM.
Event rate beside       2902     32 self loops with thresholds of 0, loop i
loops that owe probes            with its counters in banks i and i - 1, run
                                 300 cycles at one put a cycle, and
                                 ``BANK_CONFLICTS`` is cleared. 2,000
                                 events follow on each port, one a cycle,
                                 to two different random banks and to
                                 counters that no loop watches. They must
                                 pass in 2,000 cycles, and
                                 ``BANK_CONFLICTS`` must read 0.
Forced probes of many   2903     With ``PROBE_WAIT`` 48, heads wait on a
installs on one bank             quiet counter of bank 1, and each head's
                                 successor has both counters in bank 4,
                                 which a transmit stream keeps busy. One
                                 receive event completes the heads, the
                                 successors install one a cycle at the
                                 edges at which their heads' puts stand,
                                 and all their probes are forced. The k-th
                                 successor to install must put within
                                 ``PROBE_WAIT`` + 8 + 2k cycles of its
                                 install: its receive probe has n = 2k + 1,
                                 its flag follows the issue within 4 cycles
                                 and its put the flag by 2. One head alone
                                 gives k = 0, and the 32 heads then put from
                                 entry 1 round to entry 0, so the youngest
                                 successor is in the lowest entry.
Loops at a short        2904     At ``PROBE_WAIT`` 1 and 4, 31 self loops
``PROBE_WAIT``                   with thresholds of 0, send counters in bank
                                 2 and receive counters in bank 5, are
                                 armed one after the other. Each must put
                                 at least once in every 128 cycles
                                 (4 x ``ENTRIES``) from the last ``ARM``,
                                 and a descriptor then armed into entry 31,
                                 with its receive counter in bank 2 and its
                                 send counter in bank 5, must put once,
                                 within 128 cycles of its ``ARM``.
======================  =======  ============================================

The procedures for the review's findings are listed below.

======================  =======  ============================================
Procedure               Section  Checks
======================  =======  ============================================
Probes of an idle bank  2905     Eight self loops with thresholds of 0, loop
beside eight loops               k in entry k with its send counter in bank
(Q1)                             k and its receive counter in bank k + 4,
                                 put one a cycle. X, with both counters in
                                 bank 4, is armed into entry 8 at each of 8
                                 phases counted from a put of loop 0, with
                                 one put in every cycle before the
                                 ``ARM``. X must put once, within 16 cycles
                                 of its install.
Probes of a busy bank   2906     A transmit stream keeps bank 6 busy, and
after a probe of an              the counters of the watched counter's row
idle bank (Q2)                   in the other banks hold 100. The first
                                 ``ARM`` after a core reset has both
                                 counters on counter 726 (bank 6). Then A,
                                 in entry 0, has its probe of counter 3
                                 issued in idle bank 3, and its successor B,
                                 installed into entry 0, watches counter 14
                                 (bank 6) on the same side, for the send
                                 and the receive side. No descriptor may
                                 put before its counter reaches the
                                 threshold, ``BANK_CONFLICTS`` must count
                                 exactly one slot for each forced probe (2,
                                 1 and 1), the stream's counter must hold
                                 every increment, and each descriptor must
                                 put within 8 cycles of the event that
                                 completes it once the stream has stopped.
Forced probes of both   2907     A transmit stream keeps bank 2 busy and a
sides on two busy                receive stream bank 4, and each install
banks (Q4)                       owes one probe. Receive probes on bank 2
                                 are installed at x (two), x + 1 and x + 2,
                                 send probes Q on bank 2 and P on bank 4 at
                                 x + 3, and receive probe Y on bank 4 at
                                 x + 4, by five successors and two
                                 ``ARM`` commands. Each descriptor must put
                                 within 64 + 1 + n + 7 cycles of its
                                 install, n counting the other probes
                                 installed at or before its edge (section
                                 10), and not before 64, and the receive
                                 successors must put in the order of their
                                 installs.
Dropped forced probe    2908     With ``PROBE_WAIT`` 8, a successor owes one
(Q5)                             receive probe on bank 4, which a transmit
                                 stream keeps busy, first forced in cycle
                                 F. An update of its counter is loaded at
                                 F - 3 to F + 3, below its threshold and
                                 then meeting it, so that it fires.
                                 ``BANK_CONFLICTS`` must read 0 for an
                                 update at F - 1 or earlier, which drops the
                                 probe, and 1 for F + 1 or later, and the
                                 successor must put only when the update
                                 meets its threshold.
Two installs at one     2909     A successor and an ``ARM`` install at one
edge on one busy bank            edge x into entries 7 and 3, and then 3
(Q6)                             and 7, each owing a send and a receive
                                 probe on bank 4, which a stream keeps busy.
                                 Each must put once, more than 64 and at
                                 most 64 + 1 + 3 + 7 cycles after x.
``PROBE_WAIT`` lowered  2910     A probe on a busy bank waits under
during a wait (Q6)               ``PROBE_WAIT`` 64, and a ``CONFIG`` write
                                 lowers it to 4 when the probe is about 40
                                 cycles old. The write acts between the
                                 node's take of the request and its
                                 response, so the descriptor must put after
                                 the take and within 2 + 7 cycles of the
                                 response.
Waiting counter write   2911     With ``WRITE_WAIT`` 16 and ``PROBE_WAIT``
beside a probe of its            8, a descriptor owes a send probe on bank
bank (Q7)                        3 from its install at x, and a
                                 ``WRITE_COUNTER`` of bank 3 waits behind a
                                 transmit stream to bank 0 up to x + 11 and
                                 is then granted, not forced. Receive events
                                 to bank 3 come at x + 8 to x + 10.
                                 ``BANK_CONFLICTS`` must read 0, every
                                 receive event must be taken on its edge,
                                 and the written value must stand.
``DISARM`` of the       2912     As in section 2900, with the ``DISARM`` of
successor at the pick            A's successor B taken at E - 1 to E + 9. A
                                 must put once, within 8 cycles of its
                                 event, and B must never stay installed or
                                 launch when completed.
Bad ``DISARM`` at the   2913     As above, with a bad ``DISARM`` whose index
pick                             has bit 11 set and names A in bits 10:0. A
                                 must put at E + 6, as with no ``DISARM``,
                                 B must be installed and launch when
                                 completed, and ``BAD_COMMANDS`` must count
                                 each one.
Self loop disarmed at   2914     A links to itself, and its ``DISARM`` is
its pick                         taken at E - 1 to E + 16 in entry 0, which
                                 covers its first two pick edges, and at
                                 E + 4 in entries 1 to 31 behind fillers. No
                                 put may stand after the edge at which the
                                 ``DISARM`` acts, the first put must stand
                                 at E + 6 for a ``DISARM`` taken at E + 5 or
                                 later, and no entry may stay in use.
======================  =======  ============================================

17.2 Late Walks
---------------

Section 2812 (section 14) times the successor S of a late walk against
14 + d - k + n cycles. Its five kinds keep their stimulus and their
strictness: an exact figure for each k < d, and at most 8 otherwise. In
every kind the installs ahead of S come at most one an edge, each owing its
probes on a bank of its own (the lanes in banks 1 to 3 and the forced
``ARM``'s counter in bank 7), and both probes of S are on bank 6. No event
uses these banks then, so under the order of interface section 7.2 each
side issues its oldest owed probe in every cycle. S's send probe goes in
the first cycle in which a probe of S can go, and its receive probe in the
next, since bank 6 takes one probe a cycle, exactly as with the walker
otherwise idle. An earlier probe that is still owed at S's install is a
receive probe on its own bank, and it goes in the cycle of S's send probe.
No earlier probe holds back either probe of S, whichever side would take
bank 6 first, so n is 0 in all five kinds, where the 1.4 probe order gives
2, 1, 1, 2 and 1.

Interface section 8 counts in n the probes of the walk's side that issue
between the walk's install and its own probe. S owes a probe on each side,
and on the receive side that count takes in the earlier receive probe,
which goes in the one cycle that S's own send probe holds on bank 6. That
cycle is already part of the 14, so the bench counts only the probes that
hold back a probe of S. The figures that the section requires are listed
below.

================================================  =  =====  =====  ===========
Kind                                              d  k = 0  k = 1  1.4 order,
                                                                   k = 0 and 1
================================================  =  =====  =====  ===========
Forced ``ARM``, helper's successor owes probes    1  15     <= 8   17, <= 8
Forced ``ARM``, helper's successor complete       1  15     <= 8   16, <= 8
One walk queued ahead, forced ``WRITE_TRIGGER``   1  15     <= 8   16, <= 8
Two walks queued ahead, forced ``WRITE_LINK``     2  16     15     18, 17
Held by a forced ``WRITE_LINK``, one walk queued  2  16     15     17, 16
ahead
================================================  =  =====  =====  ===========

17.3 Results
------------

The bench check of the sign-off command ran the twelve runs with this
patch on the 1.4 RTL and on the 1.4 RTL with ``eco/arm/repair.patch`` as
committed in ef3261f (run repair_bench). The repaired RTL passes all twelve
runs, 16 of 16 items. On the 1.4 RTL the ``probes`` run fails with 9 errors
and the ``chains`` run with 10, and the other ten runs pass. The results of
the sections are listed below.

=======  ==================================  ==============================
Section  1.4 RTL                             Repaired RTL
=======  ==================================  ==============================
2812     fails at each k < d: 17, 16, 16,    15, 15, 15, 16 and 15, 16 and
         18 and 17, 17 and 16                15
2900     A launched for the ``DISARM`` at    no put at the pick edge in any
         E + 4 in each of the 32 entries     entry
2901     8 picks lost at each                1
         ``WRITE_WAIT``
2902     2,159 cycles, ``BANK_CONFLICTS``    2,000 cycles, 0
         306
2903     oldest successor 87 cycles (bound   55 + k
         56), 16 of 32 over
2904     loops from entry 7 (``PROBE_WAIT``  every loop at most 35 cycles
         1) and 10 (4) never put; entry      apart; entry 31 after 35
         31 after 206 and 202 cycles
2905     passes, 8 to 14 cycles              passes, 9 to 13 cycles
2906     passes                              passes
2907     ``ARM`` at x put 77 cycles after    passes, 71 to 74 cycles; Y
         its install, bound 73               puts at x + 76, P at x + 77
2908     passes, 0 0 0 1 1 1 1               passes, 0 0 0 1 1 1 1
2909     passes, 73 and 74 cycles (bound     passes, 73 and 74 cycles
         75)
2910     passes, put 56 cycles after the     passes, put 55 cycles after
         install                             the install
2911     ``BANK_CONFLICTS`` 1, a receive     0, put 8 cycles after the
         event late, put 15 cycles after     install
         the install
2912     passes                              passes
2913     passes                              passes
2914     a put at each pick edge: E + 4 in   no put after the ``DISARM``
         all 32 entries and the second       acts
         pick at E + 12
=======  ==================================  ==============================

Sections 2905, 2906, 2908 to 2910, 2912 and 2913 pass on the 1.4 RTL as
well. Their findings concern the candidates and the forced offer of the
repair, or the wording of the bound, and the two ``DISARM`` cases concern
the repair's mask of the pick, none of which the 1.4 RTL has. The first
failing lines of the changed and new sections on the 1.4 RTL are these::

  BENCH ERROR cycle 75625 ring 8893 section 2812: late walk, forced ARM of the walk's SRAM, SRAM 0, k = 0: successor 1304 put 17 cycles after its event, not 15 (d 1, n 0)
  BENCH ERROR cycle 74293 ring 8736 section 2907: forced probes of both sides on busy banks 2 and 4: descriptor 1309, installed at x + 0, launched 1 times, first 77 cycles after its install (n 1, bound 73) (1 misses in 7 installs)
  BENCH ERROR cycle 81793 ring 9618 section 2911: waiting WRITE_COUNTER beside a probe of its bank: BANK_CONFLICTS reads 1 and 1 of the receive events planned at x + 9 and x + 10 were taken late, expected 0 and none
  BENCH ERROR cycle 117856 ring 13859 section 2914: self loop disarmed at its pick: DISARM at E+4, entry 0: loop A (descriptor 1308) launched 1 times, first at E+6 and last at E+6, expected none after E+5 (33 wrong in 49 trials)

The release 1.7 sections bring the ``chains`` run to 145 us of simulated
time and ``probes`` to 110 us. The twelve runs took 8.8 s of processor time
on the repaired RTL, the longest, ``chains``, 3.1 s.

17.4 Not Covered
----------------

The bench holds 32 entries. ``make bench-16`` runs it at 16 on a copy of
the RTL and bench with ``ENTRIES`` and ``TABLE_ENTRIES`` at 16 and with
programs made for 16 entries (run bench_16). There the repaired RTL passes
``probes`` (section 2902 at 2,000 cycles and no bank conflict), and
``workload``, ``samebank``, ``table`` and ``chains`` fail on both RTLs in
sections that assume 24 or more entries (the 24 chains of the generator's
workload, the entry groups of section 2500, the entries of section 2704
and the 18 and 26 entries of sections 2801, 2803 and 2804). ``chains``
stops at 20 errors in section 2801, so its release 1.7 sections were seen
at 16 entries only in a diagnostic run with the limit raised, where they
passed. The sections that assume 24 or more entries are judged at 32
entries only. The event-rate case is run in ``probes`` (section 2902) only.
Section 2902 draws one set of random counters and prints the launch rate
during its events without judging it. The bound of section 2904 is four
times the 35 cycles seen. Sections 2903, 2907 and 2909 judge
puts, since a probe's issue cycle is not seen at the ports, and no forced
counter write enters their n.

The review asked for a monitor that fails on two operations of one bank in
one cycle for Q2. The ports do not show a bank's operations, so section
2906 judges the outcomes that such an operation would change: the event
slots counted, the stream's counter and the fire. The review's case of Q4
has two installs at each of three edges in a row, which the command port
cannot give, since it takes a command at the earliest 3 cycles after an
``ARM``, and section 2907 uses the nearest case. Q and P install at one
edge on one side, and a forced probe may issue a cycle after it is forced,
so the order of P and Y, which the review expects with Y first, is printed
and not judged. Section 2908 allows either count for an update at F,
since the probe may issue in F or F + 1. Section 2910 cannot see the cycle
in which the ``CONFIG`` write acts. The node answered 76 cycles after it
took the request, so the section's bound on the put is loose, and sections
2203 to 2210 fit the acting cycle of other changes. Section 2911 runs in
``probes``, not in ``banks`` as the review proposed. Section 2913 sends one
kind of bad ``DISARM``, with index bit 11 set.

Q3 of the review is a matter of synthesis and timing. The findings of the
Trigger Engine Design Review, section 12, G1 to G6, have no section of
their own, and section 2907 prints the order of G5 without judging it.
