=========================================
Trigger Engine Design Review Record
=========================================

1. Scope
========

The plan was reviewed three times before and during design work, each time
by reviewers with no part in it who had only the requirements and the plan
or its revision. The first review found R1 to R10 in the plan. The second
found S1 to S6 in the plan as fixed after R1 to R10. The third reviewed the
revised specification and found T1 to T16. Sections 5, 6 and 7 record
later reviews, of the walk queue fix, of the release 1.1 walker hold and of
the release 1.2 put-field hold. Each row
below gives the failing case, its severity, the fix (or the reason for none)
and the test or run that covers it. Bench runs are named by their ``+test=``
argument.

2. First Review
===============

The first review's findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Probes that win their banks stall events; a ring step meets probes on
       exactly its two banks, so about 1.5 updates a cycle are accepted.
     - high
     - Events first; probes take idle bank cycles, issue anyway after
       ``PROBE_WAIT`` and are dropped when their counter passes on a bus.
     - ``workload`` (2.000 updates, 1.000 launches a cycle); ``probes``
       (late, forced and dropped probes); cycle model.
   * - R2
     - A registered ``launch_ready`` cannot carry one put a cycle.
     - high
     - ``launch_ready`` drives the FIFO head's load enable, read pointer and
       credit return; its tree sits in the south-east corner.
     - ``stalls`` (random and long stalls, no put lost, repeated or
       reordered); port path timed at both pin sets.
   * - R3
     - An arm that waits on a full table blocks a later counter write that
       would free it.
     - high
     - A refused arm is counted and flagged, and the port goes on; DISARM
       frees an entry.
     - ``table`` (full table, refusal followed by the counter write, disarm,
       re-arm); message model.
   * - R4
     - A reset of one domain alone starts a phantom ring transfer.
     - high
     - Each reset reaches both domains; both toggles are held in reset while
       either domain is; held data have no reset.
     - ``crossing`` and ``resets`` (each reset at every cycle of a ring
       transfer, at minimum length, from a random start).
   * - R5
     - Ports accept for several edges after reset is asserted.
     - medium
     - Three-stage synchronizer and a register; readies held by either, so
       they drop first and rise last; the ring node forwards during a ring
       reset.
     - ``resets`` (no word accepted in reset, none lost, ring words
       forwarded).
   * - R6
     - A fired entry fires again before its successor is installed.
     - medium
     - Only an armed entry compares, and it leaves that state at its fire.
     - ``probes`` (counters incremented past their thresholds across the fire
       and the install, exactly one put); cycle model.
   * - R7
     - Three simultaneous fires overrun the 8-cycle bound.
     - medium
     - The pick drives the put-field SRAM address directly, so a put leaves 6
       cycles after its event.
     - ``probes`` (three entries completed by one event);
       ``FIGURE event_to_put_cycles`` at most 8 in every run.
   * - R8
     - A chain-link write cannot be written alone.
     - low
     - A link write is a read and a write of the trigger word and holds the
       port for both.
     - ``chains`` (link writes to an armed, a walking and an idle descriptor).
   * - R9
     - The IR budget leaves out the SRAMs' own power.
     - medium
     - SRAM clocks gated by their enables; M7 straps on both sides of each
       band.
     - Sign-off's power and IR checks, run layout_01 and layout_02 (0.63%
       of 3%).
   * - R10
     - Two SRAM rows leave little height for halos and the south strip.
     - low
     - 2 um halos set in the macro script; a 10 um south strip.
     - Floorplan check in CI (halos, south strip, utilization, aspect).

3. Second Review
================

The second review worked cases through the plan as fixed after the first
review. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A probe left from a disarmed entry returns the old descriptor's count
       and sets the next descriptor's flag in that entry.
     - high
     - Each probe carries the install's generation, and a stale result is
       discarded.
     - ``chains`` (probe left over from a disarmed entry); ``probes``
       (counterexamples M2 and M3 replayed); message model.
   * - S2
     - A disarm that arrives while its entry is fired or walking is lost, and
       the successor is installed.
     - high
     - A disarm frees an entry holding the descriptor in any state, frees a
       walk to it, and clears links to it.
     - ``chains`` (disarm of an armed, a fired and a walking entry).
   * - S3
     - A core reset during a pending ring read returns stale data with OK.
     - high
     - The acknowledge passes four stages and a register, two more than the
       core reset's synchronizer in the ring domain, and the core reset takes
       priority; a pending request is answered ``CORE_RESET``.
     - ``crossing`` (core reset at each cycle of a ring read).
   * - S4
     - A counter write waits without limit under a continuous transmit
       stream, blocking every later command.
     - high
     - A counter write takes a transmit slot after ``WRITE_WAIT`` cycles.
     - ``banks`` (counter write under a continuous transmit stream).
   * - S5
     - With chains on two banks, probes are forced before updates can drop
       them, halving the rate.
     - medium
     - ``PROBE_WAIT`` is 64, so 32 entries receive their own updates first.
     - ``samebank`` (24 chains, every send counter in bank 0 and every
       receive counter in bank 1, at full rate).
   * - S6
     - An event that completes a successor during its predecessor's walk
       takes 11 cycles.
     - medium
     - The walker reads the successor's word at the pick edge and the install
       compares it with the last three bus updates.
     - ``probes`` (successor completed during the walk, 8 cycles).

4. Third Review
===============

The third review worked cases through the revised specification. Its
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - A DISARM right after an ARM of the same descriptor finds no entry.
     - high
     - An ARM holds the port until its install or refusal.
     - ``probes`` (counterexample C1 replayed); cycle model
   * - T2
     - An ARM waits without limit under a pick every cycle, and a DISARM
       behind it cannot enter.
     - high
     - An ARM takes the walker ahead of the queue after ``WRITE_WAIT``.
     - ``chains`` (an ARM and the DISARM behind it under a pick in every
       cycle, and every loop launching again within twice ``ENTRIES``
       cycles); the starvation of queued walks that this run found is fixed
       (section 5, U1)
   * - T3
     - The counter-write rule contradicts the bank priority.
     - medium
     - A counter write waits for no transmit event and no receive event on its
       bank; events that it delays meet a bank conflict.
     - ``banks``
   * - T4
     - A counter write's order against events depends on hidden timing.
     - medium
     - The order is free inside a stated window.
     - ``banks`` (either order accepted in the window)
   * - T5
     - A forced descriptor write breaks the rates and the latency bound.
     - medium
     - Forced writes pause the pick or the walker and are excluded from the
       stated rates and bound.
     - ``chains`` (put-field writes under load)
   * - T6
     - Forced probes defeat both rates on an adversarial workload.
     - medium
     - The rates are stated for workloads whose probes are served or
       dropped in time.
     - ``workload``, ``samebank``
   * - T7
     - The 8-cycle bound fails with fires ahead of a walked successor, or a
       flag set by a probe.
     - medium
     - The bound's conditions are stated, and the figure uses them.
     - ``FIGURE event_to_put_cycles`` in every run (worst 8)
   * - T8
     - Round-robin picks contradict "fires due together leave in consecutive
       cycles".
     - medium
     - The rule now says a fire waits at most ``ENTRIES`` - 1 picks.
     - ``table`` (exact order of fires due together, also behind a full
       launch path); ``stalls`` (order within a chain)
   * - T9
     - A DISARM cannot stop a loop of two or more descriptors.
     - medium
     - Links to the disarmed descriptor are cleared. A loop of three or more
       is stopped by clearing a link first, as stated.
     - ``chains`` (loops of one and three descriptors); message model with
       its loop check
   * - T10
     - The acknowledge synchronizer's margin disappears when the reset's first
       stage resolves late.
     - medium
     - A register after the four stages, and the core reset takes priority in
       the same cycle.
     - ``crossing``
   * - T11
     - A ring response waits without limit on a ring with no empty slot.
     - medium
     - The ring must carry an empty slot at least once in 64 cycles.
     - ``ring`` (responses in empty slots under traffic)
   * - T12
     - A counter near 2^48 fires early or never against a wrapped threshold.
     - medium
     - None in hardware: thresholds are unsigned as planned, and software
       rewrites counters before they wrap (about 5 s at the largest rate).
     - Specification only
   * - T13
     - Reset edge counts assume synchronous pins.
     - low
     - Counts are given as ranges.
     - ``resets``
   * - T14
     - The minimum reset length was not derived from the binding path.
     - low
     - The derivation now follows the ring side's request toggle.
     - ``resets``
   * - T15
     - The configurable ``WRITE_WAIT`` conflicted with fixed figures.
     - low
     - The text names ``WRITE_WAIT`` throughout.
     - Specification only
   * - T16
     - Outcomes of same-cycle register updates were missing.
     - low
     - Each is stated in the register section.
     - ``ring`` (refusal against a write to ``REFUSED_ARMS`` leaves
       ``TABLE_FULL`` set; ``BAD_COMMANDS`` and ``EVENT_FLAGS`` lose no
       update around their writes)

5. Review of the Walk Queue Fix
===============================

The ``chains`` run found that walks queued behind a forced ARM starved under a
pick in every cycle, because the lowest-numbered queued walk was always read
first. The walker now reads queued walks round-robin. A review with no part in
the RTL or the specification then read the changed rules and RTL against the
requirements, with the bench and a random stress run of about 2.4 million
cycles outside the repository. Its findings and their outcome are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - Under a pick every cycle, loops in entries 3 to 11 launch nothing for
       up to 341 cycles after a forced ARM.
     - high
     - Queued walks are read round-robin. The review found the bound of
       ``ENTRIES`` - 1 reads of other queued walks to hold (30 at most in the
       stress run, 5,334 before the fix).
     - ``chains``; the check fails with the old walker
   * - U2
     - The merged bench did not build (names declared twice).
     - high
     - The names were made unique before the fix was judged.
     - bench check of the sign-off command
   * - U3
     - Every ``WRITE_LINK`` holds the walker in its write cycle, forced or
       not, so a pick in that cycle queues its walk, and a chained put came
       15 cycles after its event with no bank conflict.
     - medium
     - Fixed in release 1.1 by the walker hold ECO: a command holds only the
       walker's reads of the trigger-word SRAM that it addresses (section 6).
     - ``chains`` sections 2600 to 2603 (run walker_bench)
   * - U4
     - The counter-write rule names events accepted in the four cycles before
       the ARM, where only the third and fourth can carry the old value.
     - low
     - None: the rule allows more than the hardware does and stays
       followable by software.
     - ``banks``
   * - U5
     - The counter-write rule depends on ``WRITE_WAIT``, which can change
       during the write's wait.
     - low
     - The rule names the largest ``WRITE_WAIT`` in force since the write's
       transfer.
     - Specification only
   * - U6
     - The specification said that an update and a probe's issue in one cycle
       drop the probe; the hardware issues it.
     - low
     - The specification now states what the hardware does. Its value is
       correct and never sets a flag that the bus has not set. The Murphi
       cycle model now issues the probe and offers it no earlier than the
       hardware (Trigger Engine Ordering Models, section 4.3 and decision
       D7).
     - Cycle model, whose run fails when the case is not reached. The bench
       does not pin the cycle (open).

6. Review of the Walker Hold (Release 1.1)
==========================================

Release 1.1 holds the walker's reads only of the trigger-word SRAM that a
descriptor command addresses (Trigger Engine Interface Specification,
sections 4.3 and 7.3), which closes U3 of section 5. A review with no part
in the patch read its first draft, with the drafted rule and performance
statement, against the Interface Specification, sections 4.3, 7.3 and 8, and
simulated the whole block with the macro models outside the repository, the
release 1.0 RTL alongside. In that draft a pick read its successor past a
queue head held on its own SRAM. The review found no functional fault in the
RTL, and both its findings concern the latency statement. The Murphi cycle
model found the fault of V1 as well (Trigger Engine Ordering Models, section
7.11). The findings and their outcome are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - A walk whose read meets a hold on its own SRAM is read one or two
       cycles late, and its install can miss the completing update in its
       three edges of bus history. The flag then waits for a probe, and the
       put came 15 or 16 cycles after its event, against the 10 cycles
       drafted.
     - medium
     - The interface specification, section 8, gives such a true conflict
       14 + d - k cycles, at most 16, with the walker otherwise idle and the
       probe's bank idle. The RTL keeps three edges of history. A copy with
       five edges passed the bench outside the repository, but five edges
       need about 236 new flops on the clock tree, which the ECO avoids.
     - ``chains`` section 2603 asserts 16 cycles, and the
       ``event_to_put_cycles`` figure excludes true conflicts (run
       walker_bench)
   * - C8
     - The cycle model's form of V1: a walk held one cycle on its own SRAM
       puts 13 cycles after its completing event, against the drafted 8
       plus one per held cycle.
     - medium
     - As V1.
     - Cycle model with ``HELD_LATENCY_AS_WRITTEN``, which fails on the
       drafted statement
   * - V2
     - A forced ``ARM`` takes the walker, and the pick in its cycle joins the
       queue, so a chained put came 17 cycles after its event with no SRAM
       conflict. Release 1.0 gives the same.
     - low to medium
     - Fixed in release 1.4 by a second walker read: a forced ``ARM`` holds
       only the direct read of its own SRAM (section 8). Until then the
       interface specification excluded such a put from the 8-cycle bound.
     - ``chains`` sections 2800 to 2807, which fail on the 1.2 RTL at 15 to
       461 cycles and pass on the 1.4 RTL at 8 (run arm_bench)

The patch was revised after the review. The walker now chooses its read as
in release 1.0 without the hold, and a pick no longer passes a held queue
head but joins the queue behind it. The hold then stays off the SRAM address
path, where the routed ECO with the bypass had a slack of -810 ps at the
SRAM address pins. The bench ran on the revised patch (run walker_bench),
and the cycle model holds the revised rule (Trigger Engine Ordering Models,
section 4.2).

A second review with no part in the patch then read the revision and reran
the first review's directed cases and random stress on it (twelve runs of
3,000 commands, with ``WRITE_WAIT`` random, at 1 and at 2), outside the
repository. It found no functional fault: a pick beside a held queue head
joins the queue, the round-robin pointer never moves on a held head, forced
commands are granted in their cycle, the held SRAM is enabled only for the
command, and no walk was lost or duplicated. Its findings concern the
latency statement again, and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - A walk queued behind a walk held on its own SRAM, with no conflict of
       its own, loses its completing update as in V1, and its put came 16
       cycles after its event (17 behind a forced ``WRITE_LINK``). Release
       1.0 gives the same figures.
     - medium
     - Fixed in release 1.4 for walks of other SRAMs, which the second read
       reads in their pick cycle. A walk of the held walk's own SRAM meets a
       conflict on that SRAM and stays excluded (section 8, A7).
     - ``chains`` sections 2806 and 2807 (run arm_bench)
   * - W2
     - A held walk with an older queued walk ahead of it is read after that
       walk, not in the first cycle in which its SRAM is free, and its put
       came 17 cycles after its event, over the 16 of V1.
     - low
     - The interface specification, section 8, gives 16 cycles only with the
       walker otherwise idle, and says the queue reads the older walk first.
     - None in the bench (open)

7. Review of the Put-Field Hold (Release 1.2)
=============================================

Release 1.2 lets a forced put-field write hold only the fire picks of the
put-field SRAM that it addresses (descriptor bits 2:0), so that fires of the
other seven SRAMs are picked in its cycle. A review with no part in the
change read the drafted rule against the Trigger Engine Interface
Specification, sections 4.3, 7.3 and 8, and read the draft RTL patch, applied
after the release 1.1 patches to a copy of the RTL. It ran the bench on that
copy and on the 1.1 copy, and added directed trials and a random stress
outside the repository. Monitors in those runs compared every put with an
image of the put-field SRAMs taken at its pick, checked that every forced
write was granted in its cycle, and counted the picks between each fire and
its pick. The same runs were repeated on the draft with the fix of P1. The
review found no fault in the grant of the write or in the put fields, and
its findings concern the round-robin pointer and the bench. They are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The pointer moves past a held fire to the entry picked in its place,
       so the held fire loses its turn and waits for every other due fire
       again. With 32 loops picked in every cycle and one forced write to
       SRAM 0 in each round at the turn of entry 16, entry 16 launched
       nothing for 156 cycles over four rounds, against 33 in release 1.1,
       and 154 fires were picked between its fire and its pick. Random
       writes gave up to 92. The bound of ``ENTRIES`` - 1 picks in the
       interface specification, section 7.3, fails, and a stream of writes
       that meets the turn of a fire starves it without limit.
     - high
     - The pointer stays where it is in a cycle with a forced put-field
       write (the pointer register loads on ``pick_valid`` and no
       ``pick_hold``), as the walk queue's pointer does on a held head. A
       held fire is then picked in the first cycle after the hold in which
       no fire ahead of it is due. The change adds no flop and stays off the
       SRAM address path. The interface specification, sections 7.3 and 8,
       then states the bounds below.
     - Directed rotation and random stress outside the repository (below):
       156 cycles on the draft and 33 with the fix. ``chains`` section
       2704 now holds a fire at its turn and fails on the draft (156 cycles
       against 41), and passes on the 1.2 RTL (run put_bench).
   * - P2
     - The bench forces one put-field write in all ten runs (``chains``),
       in a cycle in which no fire waits, so it never reaches a forced write
       beside a pick. It passes release 1.1, the draft and the fixed draft
       alike, and T5's run does not cover its case. The latency figure also
       drops every put near a descriptor write under load, which would hide
       a delay of a fire of another SRAM.
     - medium
     - Add bench sections for the directed trials below, checked against the
       bounds below, and narrow the exclusion of the latency figure to puts
       of the SRAM of a forced write.
     - Monitor count of forced writes in every bench run (one in
       ``chains``, none elsewhere). ``chains`` sections 2700 to 2704 now force
       writes beside picks, and the figure leaves out only held picks and
       true conflicts (run put_bench).

The directed trials and their results on the three copies are listed below.
Latencies count from the edge at which the event is accepted to the first
cycle of the put on the port, as the bench does. The loops are linked to
themselves and fire at each install, because both event ports carry an
update of their counters in every cycle, so a pick falls in every cycle in
order of entries.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial
     - Release 1.1
     - Draft
     - Draft with P1 fixed
   * - Loops in entries 0 to 16 in SRAM 0 and 17 to 31 in SRAM 1,
       ``WRITE_WAIT`` 16, a ``WRITE_PUT`` to SRAM 0 entering the command
       register at each pick of entry 0, four rounds: longest gap between
       picks of entry 16
     - 33 cycles
     - 156 cycles
     - 33 cycles
   * - As above, one write to the descriptor of entry 16: longest gap of
       entry 16
     - 33 cycles
     - 63 cycles
     - 33 cycles
   * - As above, ``WRITE_WAIT`` 1, forced writes to SRAMs 0 and 1 three
       cycles apart: longest gap of entry 31
     - 34 cycles
     - 51 cycles
     - 34 cycles
   * - Entries 0 (SRAM 0) and 1 (SRAM 1) due in the forced cycle,
       ``WRITE_WAIT`` 1: event to put of entries 0 and 1
     - 7 and 8
     - 7 and 6
     - 7 and 6
   * - Entry 3 (SRAM 0) with two fires ahead of it and forced writes to
       SRAM 0 in the cycle of its fire and three cycles later: event to put
     - 10
     - 10
     - 10
   * - Random stress, 40 rounds of 200 random ``WRITE_PUT`` commands under a
       pick in every cycle, ``WRITE_WAIT`` 1 to 4, five seeds: worst picks
       between a fire and its pick
     - 31
     - 61 to 92
     - 32 to 33
   * - Forced cycles with a fire of another SRAM due, a credit free and no
       pick
     - nearly all
     - none
     - none

The other cases were worked in the same runs, with more than 1,500 forced
writes on the draft, and gave no fault. Every forced write was granted in
its cycle, and no put read of its SRAM was issued then. The fire picked in
the forced cycle read its successor's trigger word in that cycle, and the
held fire started no walk. When the credits ran out in the forced cycle, the
write was granted with no pick, and the held fires were picked when the
credits returned. When they ran out earlier, the write was granted without
being forced. A core reset that reached the logic in the last cycle of the
wait cleared the command, so the write was not applied, and one that reached
it in the forced cycle let the write complete, as the interface
specification, section 3.3, allows. A write was never granted in the cycle
of a pick of its own descriptor, and about 300 were granted in the cycle
after one. Every put carried the fields that its SRAM held at its pick, old
before the write and new after it, with no unknown value. Both checks were
seen to fail on a copy with the hold on the wrong SRAM and on a copy that
grants the write over a read.

With P1 fixed, a fire of another SRAM is never delayed by the hold, so the
8-cycle bound holds for it under the conditions of the interface
specification, section 8, and the pair
trial gives 6 cycles where release 1.1 gives 8. A put from the held SRAM k
takes at most 8 cycles plus one for each forced write to SRAM k that falls in
its wait in a cycle in which no other fire is picked. Forced writes are at
least ``WRITE_WAIT`` + 2 cycles apart, so under the other conditions of
section 8 such a put takes at most 9 cycles, or 10 with ``WRITE_WAIT`` at 1,
which the fifth trial reaches. Without those conditions a fire waits at most
``ENTRIES`` - 1 picks plus one pick for each forced put-field write in its
wait, and the stress stayed within that. On the draft no bound holds for a
held fire.

The timing of the draft was not checked. It adds an 8-to-1 select of the
hold on every entry ahead of the round-robin, on the path from the pick to
the put-field SRAM address. The ECO's cell count, routed slack and
equivalence, a run on the netlist, and a ``WRITE_WAIT`` changed during a wait
were not tried either.

8. Review of the Second Walker Read (Release 1.4)
=================================================

Release 1.4 gives the walker a second read a cycle, so that a forced
``ARM`` delays no walk of another SRAM (finding V2). A review with no part
in the change read its first draft against the Trigger Engine Interface
Specification, sections 4.3, 7.3 and 8, and the cycle model, and simulated
the whole block outside the repository with monitors of its own: directed
trials, and a random stress of 80 rounds of about 96,000 cycles on the 1.4
draft and 40 on the 1.2 RTL. The monitors checked the installs of each edge,
the reads of held SRAMs, the command grants, the ``WRITE_LINK`` read data,
the entry that an ``ARM`` takes and the queue's pointer, and caught three
planted faults. They found no fault in that bookkeeping over 243,920 picks,
13,287 edges with two installs and 1,075 forced ``ARM`` commands. In that draft the
direct read won an SRAM that a queued walk also wanted. The findings are
A1 to A6 below.

The RTL was revised for A1 and A2: a queued walk now takes its SRAM ahead of
the direct read. A second review with no part in the change reran the first
review's trials and stress on the revision (320 rounds in four groups, one
with loops mostly in SRAM 0), with the monitors adapted to the revised rule
and a queue-wait monitor added. It found no bookkeeping fault, six planted
faults were caught, and its findings are A7 to A10. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - In the draft, a queued walk waited while direct reads kept taking its
       SRAM. Two self-loops in SRAM 0 were picked in alternate cycles, and a
       forced ``ARM`` of SRAM 0 queued the walk of entry 0, which was never
       read. With 12 loops a queued walk waited 775 cycles, until the
       ``DISARM`` commands. A forced ``WRITE_TRIGGER`` gave the same, and a
       ``WRITE_LINK`` stream 294 cycles. Release 1.2 gives at most 13 to 14
       cycles between puts.
     - high
     - A queued walk takes its SRAM ahead of the direct read, unless a
       command holds it, and the direct walk of that SRAM joins the queue.
       The second review's trials then waited at most 11 to 12 cycles in
       the queue, with gaps of 13 to 14 cycles between a loop's puts.
     - Both reviews' trials; bench section listed in Trigger Engine
       Verification, section 14
   * - A2
     - In the draft, a queued walk of an idle SRAM waited behind a starved
       head: a walk of SRAM 1 was not read for 782 cycles.
     - medium
     - As A1. What remains is the head waiting for a command's hold of its
       own SRAM (A9).
     - Both reviews' trials (816 cycles before the fix, 26 after)
   * - A3
     - A forced ``ARM`` of another SRAM takes the queue read ahead of a
       queued walk, which is then one cycle later.
     - low
     - None. The interface specification, sections 7.3 and 8, counts those
       cycles in a queued walk's wait. Queued walks met a conflict on their
       own SRAM first.
     - Second review's stress
   * - A4
     - A forced ``ARM`` that holds a walk of its own SRAM, with k = 0, gave
       17 cycles from event to put, over the 16 of a held walk. The
       ``ARM``'s own install, one edge ahead, and a helper's successor, two
       edges ahead, owe probes that the probe's side serves first. A forced
       ``WRITE_TRIGGER`` in the same place gives 15.
     - low to medium
     - The interface specification, section 8, gives a late walk 14 + d -
       k + n cycles, n counting the earlier installs whose probes go first:
       16 behind a forced ``ARM`` alone (n = 1) and 17 in the review's case
       (n = 2).
     - Bench section listed in Trigger Engine Verification, section 14
   * - A5
     - The first draft changed no document, so the interface specification
       still gave the release 1.2 rule.
     - low
     - Interface specification sections 4.3, 7.3 and 8, specification
       section 9 and the ordering models were brought to the 1.4 rule.
     - Documents
   * - A6
     - The bench did not tell the 1.4 draft from the 1.2 RTL, and the
       ``ARM`` commands of section 2300 were taken at once under the 1.4 rule (13
       forced on 1.2, 1 on 1.4).
     - low
     - Sections 2800 to 2807 fail on the 1.2 RTL, and a variant of 2300
       keeps its ``ARM`` commands waiting.
     - Run arm_bench; Trigger Engine Verification, section 14
   * - A7
     - One command's hold of an SRAM that is picked in every cycle leaves a
       queue that does not drain: with 3 loops in SRAM 0 one forced ``ARM``
       refused 1,475 of 1,500 direct reads, each further hold adds a walk,
       and while a walk is queued every ``ARM`` of any SRAM waits its full
       ``WRITE_WAIT`` and is forced. Release 1.2 behaves the same, for every
       SRAM.
     - medium
     - None in the RTL, because the SRAM reads one word a cycle. The
       interface specification, sections 4.3, 7.3 and 8, states it, and
       walks of other SRAMs stay on time.
     - Second review's trials (13,508 picks of other SRAMs, none late)
   * - A8
     - A late walk takes one more cycle for each install just ahead of it:
       16 with one walk queued ahead and 17 and 18 with two, against 15
       and 16 by 14 + d - k. Release 1.2 gives the same.
     - low to medium
     - As A4.
     - Bench section listed in Trigger Engine Verification, section 14
   * - A9
     - A queued walk waits while the head waits for a command's hold of its
       own SRAM, up to 4 cycles for one walk and 16 in all in the trials.
     - low
     - The interface specification, section 7.3, counts the holds of the
       SRAMs of walks ahead in the wait.
     - Second review's trials
   * - A10
     - Specification section 9, one sentence of interface specification
       section 8, and the ordering models still gave the draft's rule.
     - low
     - Brought to the revised rule.
     - Documents

Neither review checked layout, timing or the netlist, a ``launch_ready``
stall, a core reset during a queued walk, or a ``WRITE_WAIT`` changed during
a wait.

9. Layout Items of Release 1.4 (Release 1.5)
============================================

The review of the 1.4 layouts raised three items, which release 1.5 takes
on in its 1 GHz grade, ``trigger_engine_fast``. The grade keeps the 1.4 RTL
and bench, so no register changed and no review of the RTL was needed. The
items are listed below with their outcome (runs fast_trial and
fast_layout).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Hold repair put three hold buffers (92.0 ps) on the startpoint of the
       1.4 worst setup path, counter bank 6's accumulate. The 20 worst setup
       paths of the 1.4 base carry 42 hold cells.
     - medium
     - Hold repair keeps 40 ps of setup slack on every path that it
       delays, so its cells go on the short branches. The grade's 20 worst
       setup paths carry no hold cell.
     - ``make fast-hold-report``; run fast_layout
   * - L2
     - Every tree pin of 1.4 was within 0.5 ps of the project's 60 ps at
       TT (59.5 ps at counter bank 5's read gate), behind a leaf net 54 um
       across.
     - low
     - The grade's tree aims at 50 ps at SS with buffers at most 40 um
       apart and sink clusters at most 25 um across, within 20 ps of skew.
       Its worst tree pin is 51.5 ps at TT (71.0 ps at SS), 8.5 ps under
       the limit, which is not raised.
     - Clock tree check of the grade; run fast_layout
   * - L3
     - Global route left 3 edges over capacity between the west SRAMs, where
       the read mux takes the words of all 8 trigger-word SRAMs in its first
       level.
     - low
     - A read tree that reduces each pair first, then each column, was
       proved equal to the 1.4 RTL (eco/fast/read_tree.patch), and not
       taken. Its pair level was placed between the rows, not in the pair
       channels, and three reads of a pair leave 372 wires where its two
       SRAMs give 256, so the tree overflowed 45 edges and lost 85.7 ps.
       The grade's router keeps 15% of each layer in reserve, not 25%, and
       its global route leaves 5 edges over, which the detailed router
       closes.
     - Attempts 3 and 6 of run fast_layout; sign-off routing and DRC

10. Review of the Compact Floorplan (Release 1.6)
=================================================

The floorplan of ``trigger_engine_compact`` (Trigger Engine Specification,
section 12) was reviewed on its first draft, before any placement, against
the requirements and the locked limits, by a reviewer with no part in it.
The review worked the track table, the macro pins, the pins of each edge
and the M7 bands and grid through by hand from the floorplan's geometry,
the LEFs and the routed 1.4 revised top. It found F1 to F10, listed below
with their outcome. Nothing of the plan was laid out when it was read.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The floorplan geometry puts the 146 launch pins on the east edge on
       M4, as the base's pin plan does, against section 12.5 (south, M5).
     - high
     - The floorplan stage places them on the south edge by the port ECO's
       pin script, on the derivative's die (eco/launch_pins.py with the
       die's width), before the power grid; section 12.5 says so.
     - Floorplan check, level compact (pin sides, no pin moved after the
       floorplan); floorplan comparison with the revised top (edges and
       order); run compact_layout
   * - F2
     - In the routed revised top, 406 nets run vertically through the
       west column's inner pair channel at mid-row (227 of logic placed
       there), against 362 tracks of a compact pair channel.
     - medium
     - No change before a trial: the trial's global route was read for the
       pair channels. It left no edge over in any pair channel; the
       router's tightest area is the west column's inner pair channel under
       the upper row (113% of what detailed routing fills, 0.3% of the die
       over 100%). The channels stay open, because the cells that the
       placer puts there reduce the read data before it crosses.
     - Run compact_trial (attempts 1 and 2); detailed routing of run
       compact_layout
   * - F3
     - Sections 12.2 and 12.3 say that the pair channels hold the first
       level of the read muxes, which the 1.4 RTL does not have.
     - medium
     - Corrected: the channels hold what the placer puts beside the SRAM
       pins (parts of the synthesized selects, clock gates, repeaters).
     - Section 12.2
   * - F4
     - The requirements' outline rule is a 1.6:1 rectangle at 52%
       starting utilization; the derivative is 1.375:1 at 0.623, and the
       floorplan check measures both.
     - medium
     - The slot is the NIC's (locked die area at most 54,000 um²), so the
       aspect and utilization are the slot's. Section 12.1 lists both as
       changed targets, the floorplan check holds this level to 1.375 and
       0.60 to 0.64 at the floorplan, and the floorplan stops above 0.64.
       The README lists the outline rule as not met by this level.
     - Floorplan check, level compact, and its failure on the revised top's
       layout (run compact_layout)
   * - F5
     - Column width 87.568 um, not 87.9; the upper row has 406 tracks
       beside its read data pins, not 417; the revised top's upper row 797
       tracks, not 807.
     - low
     - Corrected, with a line for each row.
     - Section 12.3
   * - F6
     - The east M7 band is 2.664 um off the east column's centre, as it
       snaps to the strap pitch; it covers the pair channel at x 195.1 um
       on M7.
     - low
     - Worded as over the columns, on the strap pitch.
     - Floorplan check (bands over a column of 8 SRAMs)
   * - F7
     - Section 12.7 restates the spare cluster rule wrongly.
     - low
     - It refers to section 10.2.
     - Spare stage report
   * - F8
     - Section 12.6 points to 12.8 for the insertion delay and counts
       8,800 registers where the netlist has 9,001 flops.
     - low
     - Corrected.
     - Section 12.6
   * - F9
     - The track script counted 162 ring and scan bits (165 pins) and bank
       buses of 70 and 66 bits (68 and 68).
     - low
     - Corrected in scripts/channel_tracks.py.
     - Section 12.3
   * - F10
     - With a 4 um west intake, the plan does not say where the command
       intake and ring node stand.
     - low
     - Section 12.2 says so. The placer puts their registers beside their
       pins: the ring node and bridge in the west intake (x 2 to 8 um),
       the command intake's there and in the west column's pair channels
       of the upper row (x 3 to 75 um, y 106 to 190 um, run
       compact_trial). The command and ring budgets hold them.
     - ``make compact-paths`` (command class); sign-off port timing

11. Review of the Probe and Disarm Repair (Release 1.7)
=======================================================

The plan of the release 1.7 repair of the 1.4 RTL masks the pick of an
entry whose ``DISARM`` acts at the pick edge, and replaces the probe issue
by an oldest-first forced offer per side and a candidate per bank and side
for idle bank cycles. A reviewer with no part in the plan read it, without
the RTL, against the requirements, the Trigger Engine Interface
Specification, sections 7.2, 7.5, 8, 9.3 and 10, the Trigger Engine
Specification, sections 5 and 11, and the Trigger Engine Ordering Models,
decisions D4 and D6. The cases were worked by hand and in a cycle model of the
planned probe issue written for the review, outside the repository. The
model follows the plan's words for the offer, the forced issue and the
candidates, takes one event a cycle on each port, and lets an entry fire 5
edges after the cycle of its last probe, which gives the 8 cycles from
install to put of the interface specification, section 8. Its latencies can
differ from the RTL's by a cycle, so its figures compare the plan with the
proposed fixes in the same model.

In the cases below, x is an install edge, and a probe issues in cycle c when
it takes its bank in the cycle that starts at edge c. A probe installed at
edge x is therefore forced from cycle x + ``PROBE_WAIT``, which is 64 unless
a case gives another value. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - A bank candidate that gives way at every edge starves a probe whose
       bank is idle. Self loops in entries 0 to 7 (loop k with its send
       counter in bank k, its receive counter in bank k + 4 and thresholds
       0) run at one put a cycle, so each side issues one probe a cycle and
       comes back to each bank every 8 cycles. Descriptor X is armed into
       entry 8 at edge x with both counters in bank 4, and no event
       arrives. Bank 4's candidates are entry 8 from edge x + 1, but the
       loops in entries 4 (send) and 0 (receive) install again one edge
       before each turn of bank 4, take the candidate at that edge as the
       lowest-numbered, issue, and hand it back to entry 8 at the next
       edge. X's probes are forced in cycles x + 64 and x + 65 and its put
       stands at x + 71, with bank 4 idle throughout. In the model the
       32-loop event-rate case (send counter in bank i, receive counter in
       bank i - 1, 2,000 event pairs on distinct random banks) took up to
       2,148 cycles with up to 291 bank conflicts, where the repair must
       give 2,000 cycles and none (trials below).
     - high
     - Taken in part. A candidate stays until it issues, is no longer owed
       or its entry installs again, and the lowest-numbered other owed
       probe of its bank and side follows it at that edge. On the RTL this
       alone still lost the event-rate case (2,134 cycles, 261 conflicts,
       bench section 2902), because a side's issues spread over the banks
       by the rotating pointer and a busy bank's backlog never caught up.
       The side's oldest owed probe (the offer) therefore also goes first
       in any idle cycle of its bank, and the candidates take the cycles in
       which its bank is busy. Section 2902 then gives 2,000 cycles and no
       conflict (run repair_bench).
     - A ``probes`` section with the eight-loop case at each of 8 install
       phases, in which X puts within 16 cycles, and the event-rate case in
       ``workload`` with 32 and 16 entries and no bank conflict
   * - Q2
     - A candidate that has issued stays while no other probe of its bank
       and side is owed, and its owed check passes again at its entry's
       next install, whose counter can lie in another bank. Descriptor A in
       entry 0 watches send counter 3 (bank 3) and links to B, whose send
       counter is 14 (bank 6, threshold 1) and receive counter 1023
       (threshold 0). Counter 14 holds 0, counter 11 holds 100, and
       transmit events keep bank 6 busy. A's send probe issues through bank
       3, and bank 3's send candidate stays entry 0. B installs into entry 0
       at edge y. In cycle y bank 3 is idle and entry 0 owes a send probe,
       so bank 3's slot issues B's probe. Read from counter 14, it is a
       second operation on bank 6 beside a transmit event. Read from bank 3
       at B's row, it returns counter 11, and B puts although counter 14
       never reached 1. Candidates that reset to an entry number do the
       same at the first ``ARM`` after reset.
     - high
     - Taken in another form. A candidate is a bit per entry and side, kept
       only while the entry owes a probe of that bank (the bank is the live
       counter's), cleared at the entry's install and low after reset. The
       probe's address, entry and generation are read from the entry at the
       issue, never from a stored copy. The forced offer is also replaced
       when its entry installs again.
     - A ``chains`` section with a successor that watches a counter of
       another, busy bank, and one with the first ``ARM`` after reset on a
       busy bank, under a bench monitor that fails on two operations in one
       bank in a cycle
   * - Q3
     - The plan's own estimate of the compare tree, about 1,100 ps at SS,
       is over the 1 GHz grade's period before uncertainty. The grade's
       stage budget is 1,000 ps less 35 ps of uncertainty and about 30 ps
       of setup, 935 ps, so the path misses by about 165 ps, where the
       grade's worst routed path class now closes at +22.0 ps (Trigger
       Engine Specification, section 11.2). At 850 MHz the tree leaves
       10 ps of the 1,110 ps stage budget of its section 5 for wires and
       repair. Every level that carries the 1.4 RTL, the grade among them,
       must sign off again on the repair.
     - high
     - Measured, not changed. The tree carries the bank with the age, so no
       select follows it. Synthesis of the repaired RTL at 1,000 ps meets
       the clock by its estimate with 2 ps to spare, and its latest path is
       the update bus to an entry's armed flag, not the tree; at 1,176 ps
       the tree is the latest path with 52 ps to spare. The layouts are
       judged in run repair_layout. An older-than bit per pair of entries
       would add about 2,000 flops.
     - Synthesis and placement of the chosen form at 1,000 ps and at the
       base period, and the offer's path class in the fast grade's run
   * - Q4
     - Forced offers wait in one line per side, so an older offer held on
       another bank holds the side's younger forced probes, and a younger
       probe of the other side can pass them on their own bank. Banks 2
       and 4 are busy with events. Four installs owe only receive probes on
       bank 2, two at edge x and two at x + 1. At x + 2 entry 4 installs
       owing only a send probe Q on bank 2 and entry 5 owing only a send
       probe P on bank 4, and at x + 3 entry 6 installs owing only a
       receive probe Y on bank 4. The receive probes issue in cycles x + 64
       to x + 67, Q (forced from x + 66) waits behind them and issues at
       x + 68, and P (forced from x + 66) issues at x + 69. Y, forced from
       x + 67, takes bank 4 at x + 68, ahead of the older P. Interface
       specification section 10 gives P at most ``PROBE_WAIT`` + 1 + n
       cycles after its install (n = 1, for Q), which is cycle x + 68, and
       says that forced probes go oldest first.
       An offer that is dropped, or served by the idle-bank path in the
       cycle in which the previous offer leaves, also leaves a cycle
       without a forced issue that n does not count. In 500 random runs of
       the model, 488 of 441,291 forced issues missed the bound as written.
     - medium
     - Taken. The hardware is kept and Trigger Engine Interface
       Specification, section 10, states the restated bound. Oldest first
       on each bank would need a forced offer per bank and side.
     - A ``probes`` section with the case above, in which P puts within
       the restated bound and Y puts before it
   * - Q5
     - Only candidates are checked against the owed flag in their issue
       cycle, and the offer is replaced at the edge after it stops being
       owed. With ``PROBE_WAIT`` 8, an install at edge x owes a receive
       probe of counter 20 (bank 4), and transmit events keep bank 4 busy.
       An update of counter 20 loaded at edge x + 7 drops the probe, and
       its owed flag clears at x + 8. In cycle x + 8 the forced offer is
       still that probe, so it takes bank 4 from the transmit event, a
       bank conflict, where section 10 says that a dropped probe does not
       issue. A fire at edge x + 8, which cancels the waiting probes, gives
       the same.
     - medium
     - Taken. The RTL's offer is valid only while its entry's owed flag is
       set in the issue cycle.
     - A ``probes`` section with the case above and with the fire at the
       forced edge, in which no bank conflict is counted
   * - Q6
     - Ties and a changed ``PROBE_WAIT`` fall outside the bound as worded.
       Entries 3 and 7 install at edge x, each owing two probes on busy
       bank 4. The trees order entry 3 first, but on one bank the send
       probe wins a tie, so the probes issue as send 3, send 7, receive 3
       and receive 7 in cycles x + 64 to x + 67. Receive 7 has n = 1 (its
       own send probe, the others being of equal age), so its bound is
       x + 66. Separately, ``PROBE_WAIT`` lowered from 64 to 4 at a waiting
       probe's age of 40 forces it at once, as section 9.3 says, and it
       issues 41 cycles after its install against a bound of 5.
     - low
     - Taken in the wording of section 10: n counts probes installed at the
       same edge, and the bound counts from the first forced cycle. The
       tie on one bank goes to the send probe, as before.
     - A ``probes`` section with two installs at one edge on one busy
       bank, and one with a ``PROBE_WAIT`` write during a wait
   * - Q7
     - A waiting counter write marks its bank busy for the candidates. With
       ``WRITE_WAIT`` 16 and ``PROBE_WAIT`` 8, an install at edge x owes a
       send probe on bank 3, and a ``WRITE_COUNTER`` to a counter of bank 3
       waits from x to x + 11 behind a transmit stream to bank 0 and is
       granted at x + 12, not forced. Bank 3 is idle in cycles x + 1 to
       x + 7, but the probe is forced at x + 8 and takes bank 3 from a receive
       event. Section 8 promises no lost event slot for this workload.
     - low
     - Taken. A bank is idle for probes unless a counter write issues in
       it.
     - A ``banks`` section with the case above, in which no bank conflict
       is counted

The trials below were run in the review's model on the plan and on the plan
with the fix of Q1. Each fix of Q2 to Q7 leaves these figures unchanged.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Trial
     - Plan
     - Plan with Q1 fixed
   * - Eight loops at one put a cycle and X armed into entry 8 with both
       counters in bank 4, no events, at 8 install phases: cycles from
       install to put
     - 19 to 78 (71 or more in 6 phases)
     - 12 to 15
   * - Event-rate case, 32 loops, 8 seeds: cycles for 2,000 event pairs,
       bank conflicts, forced probes
     - 2,081 to 2,148, 156 to 291, 54 to 131
     - 2,000, 0, 0
   * - As above with 16 loops
     - 2,000 to 2,130, 0 to 258, 1 to 7
     - 2,000, 0, 0
   * - 31 loops with send counters in bank 2 and receive counters in bank 5,
       ``PROBE_WAIT`` 64: puts of each loop in 168 cycles
     - 2 to 19
     - 5 to 6
   * - As above, ``PROBE_WAIT`` 1, 4 and 16: puts of each loop, and cycles
       from install to put of a descriptor then armed into entry 31 with
       its receive counter in bank 2
     - 5 to 6, 31
     - 5 to 6, 31
   * - 32 loops in put-field SRAM 5, each with one counter for both sides,
       and one pick held by a forced ``WRITE_PUT``: picks lost
     - 1
     - 1
   * - 32 successors installed one a cycle, all counters in busy bank 4,
       ``PROBE_WAIT`` 48: cycles from the install of successor j to its put
     - 56 + j
     - 56 + j

The cases below were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``DISARM`` of A acting at A's pick edge, for a self loop and for a
       chain from A to B
     - The mask drops A's request in the cycle before, so no put leaves,
       ``FIRES`` does not count it and B is not installed (decision D6).
   * - ``DISARM`` of A acting at the install edge of A's successor, A
       picked one edge earlier
     - A's put leaves and the successor is not installed. The mask does not
       act, since A is walking.
   * - ``DISARM`` of B acting at the pick edge of A, whose next link is B
     - A is not masked and its put leaves. B must still not be installed
       from the read in flight. The plan leaves this path as it is, and the
       ``chains`` run should hold the case if it does not already.
   * - A bad ``DISARM`` (index bit 11 set) whose low bits name a fired
       descriptor, at that descriptor's pick edge
     - No mask, because the mask reuses the entry's compare that frees it.
       A test should hold it, since a mask here would delay the put by a
       cycle.
   * - Round-robin pointer, launch credit and timing of the mask
     - A masked entry takes no credit, the pointer moves past the entry
       picked in its place, and the mask comes from registers beside the
       put-field hold. A forced ``WRITE_PUT`` and a ``DISARM`` cannot share
       the command register.
   * - Forced probes of both sides on one bank with a forced counter write
     - The write goes, then the older probe (send on a tie), then the
       other, and each side issues a candidate of another idle bank
       meanwhile.
   * - The send side takes the only idle bank that the receive side wants
     - The receive side issues nothing in that cycle, and no bank takes two
       operations.
   * - A probe installed at the edge at which the offer leaves
     - It reaches the tree a cycle later, and with ``PROBE_WAIT`` 1 it still
       issues at x + ``PROBE_WAIT``.
   * - ``PROBE_WAIT`` raised while a forced offer waits
     - The offer stops being forced until its age reaches the new value,
       as section 9.3 says.
   * - 8-bit ages
     - A probe is forced by age 128, and each cycle of its wait is taken by
       one of at most 63 older probes or by a forced counter write, which
       come at least 3 cycles apart. The wait is then at most 95 cycles and
       the age at most 224. The model's worst was 189, in storms of 64
       probes on two busy banks with ``PROBE_WAIT`` 128 and a forced write
       every 3 cycles.
   * - The 8-cycle bound and the pipeline of specification section 5
     - Unchanged. Candidates take only idle banks, and a forced probe is a
       bank conflict, which the bound excludes.

The review did not synthesize or time the
idle-bank choice, which adds the send and receive bank selects to the
intake's stage (about 450 ps in specification section 5).

12. Review of the Revised Probe Issue (Release 1.7)
===================================================

After the review of section 11 the probe issue was revised. The Trigger
Engine Specification, section 13.2, describes it, and the Trigger Engine
Interface Specification, sections 7.2 and 10, gives its rules. Each side
offers its oldest owed probe, which goes first in any idle cycle of its
bank, and keeps a candidate per bank, the lowest-numbered owed probe of that
bank, which stays until it issues, is no longer owed or its entry installs
again. When the offer's bank is busy, the side issues the candidate of an
idle bank, the banks taking turns, and the receive side takes a bank that
the send side left. A reviewer with no part in the revision read it,
without the RTL, against the requirements and the interface specification,
sections 4.3, 7.2, 7.5, 8, 9.3 and 10.

The cases were worked by hand and in a cycle model of the revised probe
issue written for the review, outside the repository. The model follows
the words of specification section 13.2. A probe is offered from the cycle
after its install, its owed flag clears at the edge after its issue or at
the edge of its drop, and an entry fires 5 edges after the cycle of its
last probe, so a self loop whose probes issue at once installs again every
8 cycles. Where the words leave a choice, the model lets a side whose offer
is not valid, or whose offer's idle bank the other side takes, issue a
candidate of another idle bank, and the turn starts one past the bank that
the side's last candidate took. The model holds no counter writes, and it
counts a bank conflict for each forced probe that takes a bank from an
event.

In the cases below, x and w are edges, and a probe issues in cycle c when
it takes its bank in the cycle that starts at edge c. ``PROBE_WAIT`` is 64
unless a case gives another value, every threshold is 0, and events go to
counters that no entry watches unless a case names the counter. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - A candidate that returns to the lowest-numbered owed probe of its
       bank after each issue starves the higher entries of that bank and
       side while the offer waits on a busy bank. Self loops in entries 0
       to 11 have their send counters in bank 2 and their receive counters
       in bank 6. The receive port sends to bank 2 in every even cycle, so
       the send side issues one loop probe in each odd cycle. Descriptor O
       is armed into entry 12 at edge x with its send counter in bank 4,
       which transmit events keep busy up to cycle x + 59. O is the send
       offer from x + 18 and issues at x + 60, at age 60. Bank 2 is idle in
       21 cycles from x + 19 to x + 59, and its candidate takes each of
       them, passing after each issue to the lowest-numbered owed probe.
       Entries 0 to 4, installed from x + 8 on, take all 21, and the probes
       of entries 5, 6 and 7, installed at x + 2, x + 4 and x + 6, wait
       through them. The receive port then sends to bank 2 in every cycle
       from x + 61 to x + 72, and the three probes are forced at x + 66,
       x + 68 and x + 70, three bank conflicts. Each probe found idle
       cycles of its bank within ``PROBE_WAIT``, so interface section 8
       promises the rates here. Without O the same traffic forces no probe,
       and none waits more than 29 cycles.
     - medium
     - Taken, with one start for the whole side. A new candidate is the
       next owed probe of its bank and side in entry order after the last
       candidate that the side issued, so the search of every bank starts
       after that entry. It costs a second search a bank, about 1,500 cells
       with G2 (Trigger Engine Specification, section 13.3).
     - A ``probes`` section with this case, at 32 and at 16 entries, that
       fails on any count of ``BANK_CONFLICTS``
   * - G2
     - The send side takes an idle bank first, by its offer or by a
       candidate, so a send backlog on one bank holds the receive side's
       oldest probe until it is forced. Self loops in entries 0 to 7 have
       their send counters in bank 2 and share receive counter 9 (bank 1),
       to which the receive port sends in every cycle. Each install
       therefore sees counter 9 on the bus and owes only a send probe. The
       transmit port sends to bank 2 in even cycles and to bank 0 in odd
       cycles, so the loops' probes take bank 2 in each odd cycle, and none
       waits more than 9 cycles. Descriptor H is armed into entry 8 at edge
       x with send counter 9 and a receive counter in bank 2, so it owes
       one receive probe, the only one of its side. Bank 2 is idle in 32
       cycles from x + 1 to x + 63, and the send side takes all of them.
       H's probe is forced at x + 64 and takes bank 2 from a transmit
       event, and H puts at x + 71. Without the loops the probe issues at
       x + 1. Interface section 7.2 says that a side's oldest owed probe
       goes in the first idle cycle of its bank, and section 8 promises the
       rates, since the probe found 32 idle cycles. The words of section
       7.2 also fail for an entry with both counters in one idle bank,
       whose receive probe goes a cycle after its send probe (section 10).
     - medium
     - Taken as proposed, and section 7.2 says that a side whose offer
       does not go issues a candidate of another idle bank.
     - A ``probes`` section with this case that fails on any bank
       conflict, and the event-rate section judged for its launch rate as
       well
   * - G3
     - The offer is empty in the cycle after it is dropped or cancelled,
       and the side's oldest owed probe is then not offered. Installs at
       edges x - 1, x and x + 1 leave entry 4 owing a send probe O on bank
       5, entry 9 owing a send probe P on bank 3 and entry 2 owing a send
       probe on bank 4. Receive events keep bank 5 busy, and transmit
       events keep bank 3 busy in every cycle but x + 31. O is the send
       offer. Entry 2's probe issues at x + 2 through the candidate of bank
       4, so the turn passes to bank 5. An install at x + 30 leaves entry 1
       owing a send probe on bank 6, and an event on O's counter is loaded
       onto the bus at x + 30, so O's owed flag clears at x + 31. In cycle
       x + 31 the offer is not valid, and P becomes the offer only at
       x + 32. Bank 6 comes first in the turn, so the side issues entry 1's
       probe in the only idle cycle of bank 3 in P's wait. P is forced at
       x + 64 and takes bank 3 from a transmit event, where interface
       section 7.2 has it go at x + 31. An offer that leaves at the edge at
       which the probe chosen to follow it also leaves is empty in the
       same way.
     - low
     - Not taken in release 1.7. Section 7.2 states the cycle without an
       offer after a drop or cancel. The case needs an idle cycle of a
       probe's bank that comes only in that one cycle, and a candidate of
       the bank takes the bank's other idle cycles. Listed as open.
     - A ``probes`` section with this case that fails on the bank conflict
       at x + 64
   * - G4
     - Interface section 8 gives a late walk's latency as 14 + d - k + n,
       where n counts the earlier installs whose probes are served first.
       A candidate serves the lowest-numbered owed probe of its bank, and
       the banks take turns, whatever the order of the installs. Entry 5
       owes an older send probe O on bank 5, which events keep busy, and O
       is the send offer. Entry 0 installs at edge w - 1 and a late walk W
       at w into entry 9, each owing a send probe on bank 3, which an event
       takes in cycle w only. An ``ARM`` installs into entry 1 at w + 1, also owing a send
       probe on bank 3. Entry 0's probe issues at w + 1 through the
       candidate of bank 3, which then passes to entry 1, so entry 1's probe
       issues at w + 2 and W's at w + 3. With n = 1 the latency allows W's
       probe at w + 2, and W puts a cycle later than section 8 gives.
     - low
     - Taken in the wording of section 8: n counts the probes of the walk's
       side that issue between its install and its own probe.
     - A ``chains`` section with this case, judged against the reworded n
   * - G5
     - Interface section 10 says that of the two sides' forced probes on
       one bank the older goes, but only the two sides' offers are
       compared. In the case of Q4 the send probe P on bank 4 has been
       forced since x + 66 and waits behind Q, the older send probe on
       bank 2, so at x + 68 the receive probe Y, forced from x + 67, takes
       bank 4 ahead of P. P issues at x + 69, inside the restated bound. A
       bench that checks the sentence as written fails here, while the test
       of Q4 expects Y to put before P.
     - low
     - Taken in the wording of section 10.
     - The ``probes`` section of Q4, with Y before P
   * - G6
     - A raise of ``PROBE_WAIT`` during a forced wait ends the wait, so the
       bound counted from the first forced cycle fails. With
       ``PROBE_WAIT`` 4, entries 0 and 1 install at edge x, each owing a
       send probe on bank 3, which transmit events keep busy. Entry 0's
       probe is forced from x + 4 and issues there. Entry 1's probe P is
       forced from x + 4 as well, with n = 1, so section 10 bounds its issue
       at x + 6. A ``CONFIG`` write that raises ``PROBE_WAIT`` to 64 applies
       from cycle x + 5, and P, at age 5, is no longer forced (section
       9.3). It issues at x + 64, when it is forced again. Section 11 lists
       this behaviour among the cases that held.
     - low
     - Taken in the wording of section 10.
     - The ``probes`` section with a ``PROBE_WAIT`` write proposed for Q6,
       with a raise during a forced wait

The trials below were run in the review's model on the revised design and
on the design with the fixes of G1, G2 and G3 together.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Trial
     - Revised design
     - With G1 to G3 fixed
   * - Case G1: forced probes, bank conflicts, longest wait of a loop probe
     - 3, 3, 64
     - 0, 0, 29
   * - Case G2: cycle of H's probe, bank conflicts
     - x + 64 (forced), 1
     - x + 11, 0
   * - Case G3: cycle of P's probe, bank conflicts
     - x + 64 (forced), 1
     - x + 31, 0
   * - Event-rate case of Q1, 32 loops, 8 seeds: forced probes, longest
       wait of a probe, puts in the 2,000 cycles
     - 0, 30 to 34, 1,993 to 1,995
     - 0, 29 to 32, 1,995 to 1,996
   * - As above with 16 loops
     - 0, 13 to 15, 1,995 to 1,997
     - 0, 13 to 15, 1,995 to 1,997
   * - Eight loops and X in entry 8 (Q1), 8 install phases: cycles from
       install to put
     - 10 to 17
     - 10 to 17
   * - 32 successors installed one a cycle with all counters in busy bank
       4, ``PROBE_WAIT`` 48: put of successor k against ``PROBE_WAIT`` +
       8 + 2k cycles after its install
     - within, one at the bound
     - within, one at the bound

The cases below were worked and held.

* An offer that issues is followed at the next edge by the tree's choice of
  that cycle, which is offered at once unless it leaves at that edge (G3).
* The tree's choice cannot issue through a candidate in the cycle in which
  the offer issues, since a side issues one probe a cycle. While the offer
  waits, such an issue leaves the offer in place.
* The entry of the tree's choice cannot install at the edge at which it
  becomes the offer, since a fire or ``DISARM`` clears its owed flags at
  least two edges before the entry installs again.
* A candidate whose entry installs again with a counter in another bank is
  cleared, and no probe goes to the old bank (the case of Q2).
* Candidates issue only in banks that no forced probe or counter write
  takes, so they never delay a forced probe.
* A forced receive offer takes its bank from a non-forced send probe.
* A counter write that waits leaves its bank to probes (the case of Q7), and
  no non-forced probe takes its bank in its grant cycle. The grant depends
  only on the port registers and the forced offers.
* A probe of a counter whose write waits reads the value from before the
  write, which stood after its install (interface section 7.1). An ``ARM``
  cannot pass the write, which holds the command port (section 4.3).
* The restated bound held in 6,401 forced waits of 1,100 random runs of the
  review's model with drops, installs at one edge and an empty offer at the
  start of a wait (6 to 12 entries, 2 to 4 busy banks, ``PROBE_WAIT`` 2 to
  16), and was missed 23 times without its 1.
* The 8-bit ages reach at most 128 + 1 + 63 + 32 = 224 cycles with the empty
  offer cycle counted.
* The 31 loops of bench section 2904 at ``PROBE_WAIT`` 1, 4 and 64 put at
  most 32 cycles apart in the review's model, and the descriptor then armed
  into entry 31 puts 32 cycles after its install.
* A fired entry whose ``DISARM`` acts at the pick edge is not picked, takes
  no credit and reads no successor. Another fired entry can be picked in its
  place, and the pointer moves past that entry.
* The 8-cycle bound and the pipeline of specification section 5 are
  unchanged, because a probe takes only an idle bank or, when forced, a
  bank conflict that the bound excludes.

The review did not run the RTL or the bench. Its figures come from the
review's model, whose latencies can differ from the RTL's by a cycle, and
the model holds no counter writes, so a forced write never enters its n.
