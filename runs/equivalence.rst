===========================================
Run equivalence: Layout Netlist Against RTL
===========================================

1. Symptom
==========

The equivalence check of the netlist after global placement (scan flops
swapped and stitched, scan outputs removed, ``scan_en`` held at 0) ended
with exit 2 and no answer. The first job named no reset::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; name the reset, if there is one

With both resets named it still used up its budget::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 1060 s; no-proof no relation between the registers was
   found

2. Diagnosis
============

The synthesized netlist alone, before any layout step, gave the same verdict
after 600 s, so the layout was not the cause. Synthesis warns that a read of
the launch buffer can pass its end (``rtl/launch_unit.sv``, three places
behind a two-bit pointer). The reference holds an x there, and under
``golden_x: free`` the netlist must agree with every value of that x, which
no netlist can do. The search for a register relation then finds none.

The variants below were run on the same inputs, with a budget of 400 to
600 s and 4 to 6 threads.

====================================  ============  ========================
Job change                            Netlist       Result
====================================  ============  ========================
none (resets named)                   synthesis     exit 2 after 600 s
``registers: paired``                 synthesis     exit 2, unmatched
                                                    registers (unread bits)
``mode: settled``                     synthesis     exit 4, a reset needs
                                                    mode reset or replace
``golden_x: dont_care``               synthesis     exit 0 in about 60 s
``golden_x: dont_care``               3_global      exit 0 in 14 s
====================================  ============  ========================

3. Fix
======

The job now lets an x of the reference take any value. The claim is weaker
only where the RTL reads x, and the verdict names it. Guarding the read
index in the launch unit, or giving the buffer four places, removes the x,
and the job can then go back to ``golden_x: free``.
