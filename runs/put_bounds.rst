===================================================
Run put_bounds: Two-Write Bound and Other-SRAM Turn
===================================================

1. Run
======

The bench patch ``eco/put/tb_bounds.patch``, applied after the 1.2 patch,
adds sections 2705 and 2706 to the ``chains`` run (Trigger Engine
Verification, section 13). The bench check of the sign-off command
(``--only bench``) ran the twelve runs on the 1.2 RTL, on the release 1.1
RTL and on four faulty copies of the 1.2 RTL. The configurations for the
copies lay outside the repository and named each RTL copy with the patched
testbench. The 1.2 result was then repeated from the repository with
``make put-signoff-source`` (lock, design and bench passed, 98 s for the
bench).

2. Release 1.2 RTL
==================

All twelve runs pass, and ``chains`` seeds 2 to 7 pass as well. The
``chains`` run prints the following lines for the new sections.
::

   NOTE held pick behind two forced writes: event to put at most 6/10 6/10
     6/10 6/10 6/10 6/10 6/10 6/10 cycles (others/held) in SRAMs 0 to 7
   NOTE held pick behind two forced writes: worst 10 cycles, bound 10
   NOTE fire at its turn beside a held pick: event to put 8/9 8/9 8/9 8/9
     8/9 8/9 8/9 8/9 cycles (turn/held) in SRAMs 0 to 7, bounds 8/9
   FIGURE event_to_put_cycles 8
   NOTE event_to_put over 50 picks held by a put-field write: worst 10 cycles

The fire held by two writes leaves at the bound of 10 in every SRAM, and a
fire whose turn comes in the forced cycle of another SRAM's write leaves at
8. The ``chains`` run grew from 38,483 to 41,298 cycles of ``clk``.

3. Checks Seen to Fail
======================

Each bad input fails the ``chains`` run, as listed below.

=============================  ===========================================
RTL                            First failing line of the new sections
=============================  ===========================================
Release 1.1 (pauses every      section 2706, SRAM 0: descriptor 1319 took
pick)                          9 cycles, bound 8 (15 errors in all)
1.2 copy holding every SRAM    the same 15 errors as release 1.1
1.2 copy whose pointer moves   section 2706, SRAM 1: descriptor 1313 took
in the forced cycle            10 cycles, bound 9
1.2 copy whose hold lasts two  section 2705, SRAM 0: descriptor 1312 took
cycles                         11 cycles, bound 10
1.2 copy with no hold          section 2705, SRAM 0: descriptor 1312 left
                               7 cycles after its event, short of the
                               bound 10
=============================  ===========================================

4. Not Checked
==============

Section 2705 passes on the release 1.1 RTL: no fire of another SRAM is due
in its forced cycles, so a pause of every pick delays nothing more there,
and section 2706 checks that difference. Section 2706 catches the moving
pointer only in the trials where the held fire is ahead of the other one,
which are SRAMs 1, 3, 5 and 7 on seed 1. Both sections run at
``WRITE_WAIT`` 1 only, one trial per SRAM, with at most two writes for a
fire. No netlist simulation of the 1.2 RTL exists, because it has no
layout.

5. Coverage and Mutants
=======================

The source checks then ran on the put level's configuration with the new
sections (``--only lock,design,bench,coverage,mutants``, 4 threads, 6.8
minutes). Lines and branches are covered fully, and the mutant check
caught 29 of 30 mutants and 19 of 20 in control logic. Survivors 7 (a clock
gate's test enable stuck at 1) and 105 (an entry's armed flag in the
read-issued branch) are those of runs put_bench and release_1_1.
The cycle model still leaves out the resume order of held picks: it holds
one entry and stands in for the others' picks with a count, so the order
would need a round-robin pointer and an entry on each side of the held one.
