===============================================
Run put_bench: Put-Field Hold Checks of Release 1.2
===============================================

1. Run
======

The bench check of the sign-off command (``--only bench``) ran the twelve
runs of the 1.2 testbench (``eco/walker/tb.patch`` and then
``eco/put/tb.patch``) on three copies of the RTL: release 1.1 (the walker
patch), the first 1.2 draft, whose pointer moved past a held fire, and the
1.2 RTL (``eco/put/rtl.patch``). The configurations lay outside the
repository. They include the project's limits and the macro models and name
the patched testbench and each RTL copy. The checks are described in
Trigger Engine Verification, section 13.

2. Release 1.1 RTL
==================

The ``chains`` run fails with 7 errors and the other eleven runs pass. The
first put over the bound comes in the first forced stream:
::

   BENCH ERROR cycle 28941 ring 3403 section 2700: forced WRITE_PUT stream,
     WRITE_WAIT 2: descriptor 1368: event to put took 9 cycles, bound 8 (event
     at cycle 28746, put at 28755; 114 of 152 puts over)

Descriptor 1368 is in put-field SRAM 0. Its event came after the forced
write to SRAM 0 had landed, and the pause that delayed it was that of a
write to SRAM 1. Each pause of every pick adds one cycle to the backlog of a
pick-every-cycle stream, so the puts drift to 16 and 17 cycles, and the run
prints ``FIGURE event_to_put_cycles 17``. Sections 2701 and 2702 fail in the
same way, and section 2704 fails with the put of entry 17 (SRAM 1) at 9
cycles.

3. Draft without the Pointer Rule
=================================

Sections 2700 to 2703 pass on the first draft, which confirms finding P2 of
the Trigger Engine Design Review, section 7: they never hold a fire at its
turn. Section 2704 fails:
::

   BENCH ERROR cycle 33601 ring 3951 section 2704: fire held at its turn by
     forced WRITE_PUTs: descriptor 1432 (entry 16): event to put took 156
     cycles, bound 41 (event at cycle 33308, put at 33464; 150 puts and 4
     forced writes to its SRAM in its wait)

The pick in each forced cycle moved the pointer past entry 16, which then
waited for every due fire again, once for each write. The RTL now keeps the
pointer in the cycle of a forced put-field write.

4. Release 1.2 RTL
==================

All twelve runs pass. The figures of each run are listed below.

====================  ===================  ===========================================
Run                   event_to_put_cycles  Note
====================  ===================  ===========================================
workload              6                    2.000 updates and 1.000 launches a cycle
samebank, banks       6                    \-
stalls                \-                   no timed events
probes                8                    \-
table                 7                    \-
chains                8                    true conflicts 16, held picks 9, section
                                           2704: held fire 36 (bound 38), other 7
ring                  8                    \-
resets (two seeds)    6                    \-
crossing (two seeds)  \-                   no timed events
====================  ===================  ===========================================

The ``chains`` run grew from 37,652 to 38,483 cycles of ``clk``. Seeds 2
to 7 of ``chains`` also pass.

5. Checks Seen to Fail
======================

Besides the 1.1 RTL and the draft, three faulty copies of the 1.2 RTL were
run: a forced write dropped when another SRAM is read in its cycle (the
put-fields check fails in 2700 to 2702), no put-field hold at all (the
``DISARM`` behind the write comes too early in every section), and a hold
of two cycles (2703 fails with 10 cycles against 9).

6. Mutants
==========

The sign-off command's source checks then ran on the 1.2 copy with the
metal level's configuration (``--only lock,design,bench,coverage,mutants``,
4 threads, 12 minutes). Lines and branches are covered fully, and the mutant
check caught 29 of 30 mutants and 19 of 20 in control logic. Survivors 7 (a
clock gate's test enable stuck at 1) and 105 (an entry's armed flag in the
read-issued branch) are those of release 1.1 (Trigger Engine Verification,
section 9). The netlist simulation of the 1.2 RTL was not run, because it
has no layout.
