=============================================
Run bench_16: Release 1.7 Bench at 16 Entries
=============================================

1. Run
======

Issue 37 reports its three faults with ``ENTRIES`` at 32 and 16, and the
table may be set from 16 to 32, but the release 1.7 RTL and its testbench
had only run at 32 (run repair_bench). Here the bench check of the
sign-off command (``--only bench``) ran the twelve runs of the release 1.7
testbench at 16 entries on two copies of the RTL: the repaired RTL, which is
the chain of ``eco/arm.mk`` with ``eco/arm/repair.patch``, and the 1.4 RTL,
the same chain without it. Both copies carry the release 1.7 testbench
(``eco/arm/repair_tb.patch`` included).

The bench may not override parameters, so ``scripts/entries_copy.py``
applies the patch chain with ``patch -p1 --fuzz=0`` into a copy of its own
and sets the size there as the default. Three lines of the copy differ
from the patched sources, as listed below.

===========================  ================================  ====================
File                         Line                              At 16 entries
===========================  ================================  ====================
``rtl/trigger_engine.sv``    ``parameter int ENTRIES``         32 to 16
``tb/trigger_engine_tb.sv``  ``localparam int TABLE_ENTRIES``  32 to 16
``tb/trigger_engine_tb.sv``  program path ``tests/cases/``     programs made for 16
                                                               entries
===========================  ================================  ====================

No other literal 32 of the bench stands for the table size. The others are
``WRITE_WAIT`` values (0 in the field means 32, Trigger Engine Interface
Specification, section 9.3, in sections 2100 to 2110 and 2901), cycle
counts (``settle(32)``, ``await_puts(32)``, ``forced_edge + 32``,
``directed_cycle + 32``), the 32 rows of event counters of section 2902
(``RATE_EVENT_ROWS``, counters 512 to 767, which no loop watches) and field
widths. The committed programs are those of ``model/make_cases.py`` at 32
entries, and they arm up to 24 chains at once, so each copy reads programs
that the generator makes with ``--entries 16`` (Trigger Engine Verification,
section 2).

The runs were made on 3e5e179 with ``flow/bench16.mk`` and the script as
committed with this record, with ``BUILD`` pointed at a scratch folder
outside the repository::

   make bench-16        BUILD=<scratch>
   make bench-16-before BUILD=<scratch>

Each target makes the programs, the copy, its design file and a
configuration that includes ``signoff/trigger_engine.limits.toml`` and the
macro models of ``signoff/trigger_engine_arm.toml``, and then runs
``signoff run <copy>/signoff.toml --only bench -j 2`` with its own
``--out``.

2. Results
==========

The results of the twelve runs are listed below.

=====================  ==========================  ==========================
Run                    Repaired RTL                1.4 RTL
=====================  ==========================  ==========================
``workload``           fails, 1 error (section 0)  fails, 1 error (section 0)
``samebank``           fails, 1 error (section 0)  fails, 1 error (section 0)
``stalls``             passes                      passes
``banks``              passes                      passes
``probes``             passes                      fails, 9 errors (2902 to
                                                   2904, 2907, 2911)
``table``              fails, 2 errors (2500)      fails, 2 errors (2500)
``chains``             fails, 20 errors (2704,     fails, 20 errors (2704,
                       2801), stopped              2801), stopped
``ring``               passes                      passes
``resets``             passes                      passes
``resets`` seed 2      passes                      passes
``crossing``           passes                      passes
``crossing`` seed 2    passes                      passes
=====================  ==========================  ==========================

The repaired RTL passes 8 of the 12 runs and the 1.4 RTL 7, and both check
runs end in SIGNOFF FAIL. The twelve runs took 4.6 s of processor time on
the repaired RTL and 4.2 s on the 1.4 RTL.

A run stops after 20 errors, so ``chains`` ends inside section 2801 on both
copies and never reaches sections 2802 to 2914. To see them, each copy was
run once more with the limit raised to 1,000
(``scripts/entries_copy.py --max-errors 1000``), for diagnosis only. On
the repaired RTL ``chains`` then gives 103 errors, all in sections 2704,
2801, 2803 and 2804, and every later section passes. On the 1.4 RTL it
gives the same 103 and 10 more, in sections 2812 (7), 2900, 2901 and 2914.
The other eleven runs gave the results of the table in both passes.

3. Failures
===========

Every failure that both copies share is an assumption of the bench or of a
program that holds only with 24 or 32 entries. Each is described below with
its line in the patched bench.

``workload`` and ``samebank``, section 0::

   BENCH ERROR cycle 5159 ring 606 section 0: launch rate 0.672 a cycle,
     below one

``case_workload`` and ``case_samebank`` of ``model/make_cases.py`` run 24
chains whatever the table size. With 16 entries, eight of the 24 ARMs are
refused on the full table, as interface specification section 10 requires,
and the stream's events to those chains complete nothing, so puts fill about
16 of every 24 cycles. The rate check (bench line 2530) wants a put in
every cycle. The reference model at 16 entries expects exactly the puts
that left, and no missing or extra put was reported. With programs made by
a copy of the generator with 16 chains, both runs pass on both RTLs at
1.000 launches and 2.000 updates a cycle.

``table``, section 2500::

   BENCH ERROR cycle 3548 ring 417 section 2500: round-robin: fires due
     together left 31 cycles apart
   BENCH ERROR cycle 3548 ring 417 section 2500: round-robin: fires due
     together left 91 cycles apart

The groups of entries that fall due together are named by literal entry
numbers up to 31 (line 5851), and the spacing check (line 5922) takes the
first four puts as group 0 and the next five as group 1. At 16 entries
group 0 holds entries 3 and 9 only, so the check compares puts of different
groups, which fall due 31 and 91 cycles apart. The order check of the same
section passes (10 puts from 10 entries in the expected order).

``chains``, section 2704::

   BENCH ERROR cycle 31653 ring 3722 section 2704: walker holds: stimulus
     for cycle 31645 pushed at cycle 31653

The section places its fire in entry 16 and times its writes from the puts
of entry 20 and the pick of entry 31 (``PUT_TURN_ENTRY`` and
``PUT_SYNC_ENTRY``, lines 4006 and 4007), which a 16-entry table does not
have, so the stimulus misses its planned edges. The bounds that it judges
are met (19 cycles from event to put against 25), but not in the case that
it was written for.

``chains``, sections 2801 and 2803 (``WRITE_WAIT`` 16)::

   BENCH ERROR cycle 40449 ring 4756 section 2801: forced ARM beside a
     pick, WRITE_WAIT 16, ... walk in SRAM 0, ARM in SRAM 3, pick 0 cycles
     after the forced edge: descriptor 1306 launched 0 times, not once
     (3 of 35 descriptors)

Each trial arms ``WRITE_WAIT`` busy fires and a head (lines 4639 to 4642)
and then the forced ARM, 18 entries at ``WRITE_WAIT`` 16. The head and the
forced ARM are refused, so the head, its successor and the armed
descriptor never put, in all 24 trials of both sections. The 384 timed
puts of each section leave within 6 cycles, and both sections pass at
``WRITE_WAIT`` 1.

``chains``, section 2804 (diagnostic run only)::

   BENCH ERROR cycle 114722 ring 13491 section 2804: forced ARMs in a
     stream, WRITE_WAIT 1: descriptor 1613 launched 0 times, not once
     (10 of 324 descriptors)

The stream's 24 ARMs (``ARM_STREAM_ARMS``, line 4442) stay armed until
after it, beside the two entries of the stream's chains, so 10 of the 26
ARMs are refused. The 300 timed puts leave within 8 cycles.

The failures of the 1.4 RTL alone are the three faults of issue 37, at 16
entries as at 32: sections 2902 to 2904, 2907 and 2911 in ``probes``, and
2812, 2900, 2901 and 2914 in ``chains``. Each passes on the repaired RTL.
No line points at a fault of the repaired RTL at 16 entries.
::

   BENCH ERROR cycle 42031 ring 4942 section 2902: 16 loops owing probes
     beside two events a cycle: 2000 event pairs took 2002 cycles
     (transmit 2002, receive 2002), expected 2000
   BENCH ERROR cycle 42924 ring 5048 section 2903: forced probes of 16
     successors on one bank, PROBE_WAIT 32: successor k = 0 (descriptor
     1309, entry 1) put 55 cycles after its install, bound 40 (8 of 16
     successors over)
   BENCH ERROR cycle 43691 ring 5138 section 2904: 15 loops at PROBE_WAIT
     1: the loop in entry 7 (descriptor 1312) launched nothing for 178
     cycles from cycle 43441 (bound 64, 8 of 15 loops over)
   BENCH ERROR cycle 141199 ring 16605 section 2900: DISARM around the
     pick: DISARM at E+4, entry 0: A (descriptor 1308) launched 1 times,
     expected 0 (16 wrong puts of A, ...)

4. Figures at 16 Entries
========================

The figures of sections 2901 to 2904 are compared below with those that
issue 37 gives for 16 entries on the 1.4 RTL. Section 2901 comes from the
diagnostic runs. At 16 entries section 2903 sets ``PROBE_WAIT`` to
``ENTRIES`` + 16 = 32, so one successor alone puts after 39 cycles rather
than 55.

=======  ==============================  ======================  ======================
Section  1.4 RTL                         Repaired RTL            Issue 37, 1.4 RTL
=======  ==============================  ======================  ======================
2901     8 picks lost at ``WRITE_WAIT``  1 at each               8, as at 32
         1, 3, 10 and 32
2902     2,002 cycles,                   2,000 cycles,           2,010 cycles,
         ``BANK_CONFLICTS`` 4            ``BANK_CONFLICTS`` 0    ``BANK_CONFLICTS`` 18
2903     alone 39, in the storm 55 for   alone 39, in the storm  55 against 39
         the first 15 and 39 for the     39 + k (39 to 54)
         last (bound 40 + 2k)
2904     loops from entry 7              every loop 11 or 12     as at 32, loops from
         (``PROBE_WAIT`` 1) and 10 (4)   times in 178 cycles,    entry 7 never put
         silent for 178 cycles, entry    longest wait 18, entry
         15 after 110 and 105 cycles     15 after 19
=======  ==============================  ======================  ======================

The bench's figures of section 2902 differ from the issue's because the
bench draws its own random event counters. The rest of the 1.4 RTL's
figures at 16 entries repeat those at 32: section 2812 gives 17, 16, 16,
18 and 17, 17 and 16 cycles, and sections 2907 and 2911 fail with 77
cycles against 73 and with ``BANK_CONFLICTS`` 1. On the repaired RTL,
sections 2812 and 2905 to 2914 (those of ``chains`` in the diagnostic run)
give the figures of run repair_bench at 32 entries.

5. Not Run
==========

Sections 2500, 2704, 2801, 2803 and 2804 did not run as intended at 16
entries and cannot without new placements of their entries, so they are
checked at 32 entries only. The ``workload`` and ``samebank`` rate checks
need a program with no more chains than entries, which the committed
generator does not make. Some notes print fixed text for 32 entries
(``e = 1 to 31``, ``entries 1 to 31``) beside 15 figures. Gate-level runs,
coverage and mutants were not run at 16 entries, and neither was any
layout.

With the committed 32-entry programs, copies made by hand with the same
chain and the two size edits fail seven runs on each RTL (``workload``,
``samebank``, ``stalls``, ``banks``, ``probes``, ``table`` and
``chains``), all on program lines: chains 17 to 24 refused and missing,
``STATUS`` showing 16 entries in use where 32 were expected, and
``REFUSED_ARMS`` 8 where 0 were expected.
