===============================================
Run arm_bench: Forced ARM Checks of Release 1.4
===============================================

1. Run
======

The bench check of the sign-off command (``--only bench``) ran the twelve
runs of the 1.4 testbench (the 1.2 testbench with ``eco/arm/tb.patch``) on
two copies of the RTL: release 1.2 (``eco/put/rtl.patch`` after the walker
patches), whose layouts are release 1.3, and release 1.4
(``eco/arm/rtl.patch`` after them, as of commit 4aa4469). The
configurations lay outside the repository. They include the project's
limits and the macro models and name the testbench and each RTL copy. The
new sections 2800 to 2807 of the ``chains`` run are described in Trigger
Engine Verification, section 14.

2. Release 1.2 RTL
==================

The ``chains`` run fails with 8 errors, one for each new section, and the
other eleven runs pass with their earlier lines. The first error is V2's
case (Trigger Engine Design Review, section 6):
::

   BENCH ERROR cycle 40562 ring 4770 section 2800: forced ARM beside a pick,
     WRITE_WAIT 1, busy reads in the ARM's SRAM: 8 of 96 puts over the bound
     8, worst 15 cycles; walk in SRAM 0, ARM in SRAM 6, pick 0 cycles after
     the forced edge, descriptor 1304: 15 cycles (event at cycle 36752); ...
   FIGURE event_to_put_cycles 461
   BENCH FAIL (8 errors)

The forced ``ARM`` takes the walker, the pick of its cycle joins the queue
and is read one cycle late, and the successor's install misses the update
that completed it, so its flag waits for a probe. The sections' results are
listed below.

=======  ==========  ============================  ==========================================
Section  WRITE_WAIT  Result                        Latency of the late puts
=======  ==========  ============================  ==========================================
2800     1           8 of 96 puts over             15 at the forced edge, every SRAM
2801     16          8 of 456 over                 30 at the forced edge, every SRAM
2802     1           8 of 96 over                  15 at the forced edge, every SRAM
2803     16          8 of 456 over                 30 at the forced edge, every SRAM
2804     1           291 of 300 over, worst 461    17 at the forced edge and the next,
                                                   then growing
2805     16          276 of 300 over, worst 232    the same
2806     1           80 of 136 over, worst 45      17, 17, 24, 24 at offsets 0 to 3
2807     16          80 of 256 over, worst 48      20, 20, 27, 27 at offsets 0 to 3
=======  ==========  ============================  ==========================================

At ``WRITE_WAIT`` 16 the successor's probe waits behind those of the 16
busy successors, which gives 30. In the streams every walk after the
forced edge is late while the queue holds a walk, and each late step delays
its chain, so the margin grows. A pick one or two cycles after the forced
edge is on time on the 1.2 RTL, as the sections expect.

3. Release 1.4 RTL
==================

All twelve runs pass (``FIGURE event_to_put_cycles 8`` in ``chains``, where
each measured successor leaves exactly at the bound, and 6 to 8 in the
others). The sign-off figure ``bench_max_event_to_put_cycles`` is 8. The
new sections add about 40 us of simulated time to ``chains`` and keep the
whole bench far under its 40-second limit.

4. Not Covered
==============

The bench cannot see whether an ``ARM`` was forced. It takes the gap to a
``DISARM`` transferred behind each ``ARM``, which assumes that the ``ARM``
installs at the edge after the walker takes it. The stress sections never
let a forced ``ARM`` meet a walk of its own SRAM, so the true conflict of a
forced ``ARM`` and the queue that follows it are not timed here. Offsets 1
and 2 of sections 2800 to 2803 pass on the 1.2 RTL by design. Only the
transmit port carries the streams' events.

5. Sections 2808 to 2814
========================

The reviews of the change (Trigger Engine Design Review, section 8) gave
five more sections, which ran on the 1.4 RTL, on the draft of commit
b61bb1d, in which the direct read won the SRAM, and on the copies that
Trigger Engine Verification, section 14, lists. On the 1.4 RTL all twelve
runs pass, and the new lines of ``chains`` and ``probes`` are listed below.
::

   NOTE 12 loops in one SRAM under forced ARMs, WRITE_WAIT 16: held walks
     launched again within 13 cycles, every loop within 13 (bounds 14 and 27)
   NOTE late walk, forced ARM of the walk's SRAM: successor event to put
     17 8 7 6 cycles at k = 0 to 3 (figure 17 <=8 <=8 <=8)
   NOTE late walk, two walks queued ahead, forced WRITE_LINK: successor event
     to put 18 17 8 7 cycles at k = 0 to 3 (figure 18 17 <=8 <=8)
   NOTE event_to_put over 36 true conflicts: worst 18 cycles
   FIGURE event_to_put_cycles 8
   NOTE receive probes past their wait, PROBE_WAIT 128: puts 137/138 ...
     137/138 cycles after the ARM (entries e - 1/e) for e = 1 to 31

On the draft the ``chains`` run fails with 20 errors, all in the new
sections:
::

   section 2808: loops in one SRAM under forced ARMs, WRITE_WAIT 16, SRAM 2:
     the walk of loop 1306 held at cycle 71403 by command 0 (opcode 5)
     launched again 454 cycles after its put (bound 14) (12 of 12 held walks
     over)
   section 2812: late walk, two walks queued ahead, forced WRITE_LINK,
     ..., k = 0: successor 1305 put 8 cycles after its event, not 18

The sign-off command's source checks of the 1.4 copy at commit de7c425
(``make arm-signoff-source``) passed the bench (16 of 16 items), coverage
(583 of 583 lines, 242 of 242 branches) and mutants (29 of 30, and 18 of 20
in control logic). The survivors are mutants 7 and 105, as in release 1.3,
and mutant 109 (Trigger Engine Verification, section 9).

6. Section 2815
===============

Mutant 109 survived the sections above (section 5). Section 2815 picks a
head in entry 8, whose next link D is disarmed in the cycle of its pick,
while the queue read takes its SRAM, in each trigger-word SRAM. On the 1.4
RTL all twelve runs pass, and ``chains`` adds one line:
::

   NOTE DISARM of the successor of a queued walk: entries in use after the
     trial 5 5 5 5 5 5 5 5

On a copy with the mutant in entry 8 alone, ``chains`` fails with 16 errors,
all in section 2815:
::

   BENCH ERROR cycle 80348 ring 9448 section 2815: DISARM of the successor of
     a queued walk in entry 8, SRAM 0: STATUS reads 00000601 after the trial,
     6 entries in use, not 5

The mutant count with section 2815 comes from the record run of release 1.4
(run release_1_4).

