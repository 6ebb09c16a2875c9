===================================================
Run walker_bench: Walker Hold Checks of Release 1.1
===================================================

1. Run
======

Release 1.1 holds the walker's reads only of the trigger-word SRAM that a
descriptor command addresses (``eco/walker/rtl.patch``). The testbench patch
of the release (``eco/walker/tb.patch``) adds four directed procedures at the
end of the ``chains`` run, sections 2600 to 2603 (Trigger Engine
Verification, section 12). They check the event-to-put bound of 8 cycles
under ``WRITE_LINK`` streams and forced ``WRITE_TRIGGER`` and ``WRITE_LINK``
commands to other SRAMs while a fire is picked in every cycle, and the bound
that the release gives a true conflict with the walker otherwise idle. That
bound was first drafted as 10 cycles, which this run showed wrong (section
4), and is 16 cycles in the Trigger Engine Interface Specification, section
8, and in the final patch.

The bench check of the sign-off command (``--only bench``) ran the twelve
runs of the patched testbench twice, once on the release 1.0 RTL (``rtl/``)
and once on a copy of it with ``eco/walker/rtl.patch`` applied. The
configuration for both lay outside the repository. It includes the project's
limits and the macro models and names the patched testbench and the RTL copy
in place of the project's files.

2. Release 1.0 RTL
==================

The ``chains`` run fails with 11 errors on the final patch (16 on the draft
with the bound of 10), and the other eleven runs pass. The
first failing put comes in the first cycles of the ``WRITE_LINK`` stream:
::

   BENCH ERROR cycle 20589 ring 2421 section 2600: WRITE_LINK stream:
     descriptor 1328: event to put took 9 cycles, bound 8 (event at cycle
     20202, put at 20211; 140 of 150 puts over)

Every link write and every forced trigger-word write pauses all walker
reads, so with a pick in every cycle each of them adds a cycle to every later
walk until the queue of walks runs dry. Once an install misses the update
that completed its descriptor, the flag waits for a probe, and the chains
fall behind their events (207 cycles at worst). The planned command
cycles then miss as well, because the walker no longer reads the SRAMs that
the plan assumed. The pair cases with the command on another SRAM give
15 and 16 cycles, the figure of finding U3 (Trigger Engine Design Review,
section 5). The run prints ``FIGURE event_to_put_cycles 207``.

3. Release 1.1 RTL
==================

The streams and the pairs with the command on another SRAM pass with a worst
event-to-put latency of 6 and 8 cycles. With the drafted bound of 10 cycles
the ``chains`` run failed with 5 errors, all in the same-SRAM pairs, and the
other eleven runs passed. The figures of each run of that draft are listed
below (processor seconds from the run logs).

====================  ===================  =====  ==================
Run                   event_to_put_cycles  s      Result
====================  ===================  =====  ==================
``workload``          6                    0.07   pass
``samebank``          6                    0.11   pass
``stalls``            none measured        0.11   pass
``banks``             6                    0.18   pass
``probes``            8                    0.72   pass
``table``             7                    0.03   pass
``chains``            16                   0.49   fail, 5 errors
``ring``              8                    0.13   pass
``resets``            6                    0.11   pass
``resets`` seed 2     6                    0.08   pass
``crossing``          none measured        0.73   pass
``crossing`` seed 2   none measured        0.75   pass
====================  ===================  =====  ==================

The twelve runs took 3.51 s of processor time on the 1.1 RTL and 2.36 s on
the 1.0 RTL. The testbench before the patch took 3.22 s on the 1.0 RTL on
the same machine, and the spread between repeated runs is about 1 s.

The worst latency of the successor's put in each pair case is listed below,
by the offset of its completing event from its head's.

=======================================  ======  ======  ======  ======
Case (1.1 RTL)                           0       1       2       3
=======================================  ======  ======  ======  ======
Other SRAM, every kind                   8       7       6       6
Same SRAM, ``WRITE_LINK`` write          15      8       7       6
Same SRAM, forced ``WRITE_TRIGGER``      15      8       7       6
Same SRAM, forced ``WRITE_LINK`` read    16      15      8       7
Same SRAM, forced ``WRITE_LINK`` write   15      8       7       6
=======================================  ======  ======  ======  ======

4. Diagnosis
============

The RTL does what the release states for the read: the held walk is read in
the first cycle in which its SRAM is free, one or two cycles late. The bound
of 10 cycles assumes that the put then comes one or two cycles late too. It
does not, because an install compares the trigger word only with the bus
updates of the three edges before it (Trigger Engine Interface
Specification, section 8). The latency is 8 cycles when the completing
update is loaded at the first of those edges, so a read that is a cycle late
loses it, and the flag waits for the successor's probe. The trace below is
the pair with a forced ``WRITE_LINK`` whose read cycle meets the walk, with
the successor's event one cycle after its head's, on the 1.1 RTL.

=======  ====================================================================
Edge     Event
=======  ====================================================================
26788    helper chain's event taken
26789    head's event taken
26790    successor's event taken (receive port)
26793    successor's update on the bus; the helper's pick reads SRAM 2, so
         the ``WRITE_LINK`` to SRAM 2 waits
26794    head's pick wants its successor in SRAM 2; the forced link read
         holds SRAM 2
26795    link write holds SRAM 2; the walk waits in the queue
26796    queued walk reads the successor
26797    install; its history starts at edge 26794 and misses the update of
         edge 26793, so two probes are owed
26805    put of the successor on the port, 15 cycles after its event
=======  ====================================================================

Without the hold the read would come at edge 26794 and the install at edge
26795, whose history holds the update, and the put would stand at edge
26797, 7 cycles after the event. With a read d cycles late and the event k
cycles after its head's, the install misses the update whenever k is less
than d, and the put then comes 14 + d - k cycles after the event. Otherwise
it comes within 8 cycles.

A copy of the 1.1 RTL whose successor installs compare five edges of bus
history, with the installs of an ``ARM`` kept at three, passed all twelve
runs in a Verilator build outside the sign-off command, and its same-SRAM
pairs gave 9 and 10 cycles at offset 0. Five edges for the installs of an
``ARM`` as well fail the counter re-arm check of the ``banks`` run
(descriptor 1900 fired after 0 of its 5 completions, events at offsets -4
and -3). That copy is not part of the project.

Either the install history of a successor grows by two edges, or the
release's statement for a true conflict gives the latency through the probe.
Five edges of history add about 236 flops and 16 compares, which an ECO on
the routed databases cannot take without new flops on the clock tree, so the
release keeps the RTL and states 14 + d - k cycles, at most 16 with a read
two cycles late, with the walker otherwise idle and the probe's bank idle.

6. Final Patch
==============

The final testbench patch asserts 16 cycles for a true conflict, and keeps
those puts out of the ``event_to_put_cycles`` figure, which measures the
requirement's bound of 8 cycles. A separate line reports them. The sign-off
command's bench check then ran both RTLs again with the final patch. On the
1.0 RTL the ``chains`` run failed with 11 errors, the first the put above,
and printed the lines below.
::

   FIGURE event_to_put_cycles 207
   NOTE event_to_put over 16 true conflicts: worst 16 cycles
   BENCH FAIL (11 errors)

On the 1.1 RTL (the walker level's configuration, ``--only
lock,design,bench``) all twelve runs passed, and ``chains`` printed the lines
below. The other runs' figures are those of section 3.
::

   NOTE event_to_put measured over 744 events
   FIGURE event_to_put_cycles 8
   NOTE event_to_put over 16 true conflicts: worst 16 cycles
   BENCH PASS

5. Before and After
===================

The worst latency of each procedure on both RTLs is listed below.

=========================================  ============  ============
Procedure (bound)                          1.0 RTL       1.1 RTL
=========================================  ============  ============
``WRITE_LINK`` stream (8)                  207, fail     6
Forced commands, ``WRITE_WAIT`` 2 (8)      35, fail      6
Forced commands, ``WRITE_WAIT`` 5 (8)      26, fail      6
Pairs, command on another SRAM (8)         16, fail      8
Pairs, command on the walk's SRAM (16)     16            16
``chains`` errors, final patch             11            0
=========================================  ============  ============

7. Not Run
==========

Only the bench check ran. Coverage, mutants and the gate-level runs of the
new procedures were not run, and neither was the bench on any netlist of the
1.1 RTL. The procedures use seed 1 only. A copy of the 1.1 RTL with the hold
decoded for the wrong SRAM (bit 0 of the descriptor inverted) ran the
``chains`` run once, outside the sign-off command. It failed the stream
(9 cycles) and the command timing of every same-SRAM pair.
