=====================================================
Run put_patch: Base-Layer Put-Field Hold Patch Halted
=====================================================

1. Runs
=======

Release 1.3 was to put the 1.2 put-field hold into both spare databases as
the smallest base-layer ECO, with the placement, the clock tree and the
masks from M6 up frozen. Three steps ran on the development build, whose
spare levels equal those of run release_1_2.

========================  ===================================================
Step                      What it does
========================  ===================================================
``make put-patch``        derives the gate-level patch on each spare level's
                          own netlist by function and proves it against the
                          resynthesized 1.2 RTL (``scripts/hold_patch.py``)
``make put-timing``       bounds the setup slack of that patch's masks on
                          each spare level's routed database, with extracted
                          parasitics at the slow corner
                          (``flow/hold_arrival.tcl``, ``scripts/hold_bound.py``)
``make put-cone``         copies the 1.2 netlist's changed cones into the
                          spare base instead, and places and repairs them
                          with the 1.1 walker ECO's step, for comparison
========================  ===================================================

None of them gives a patch that can be routed. The ECO stage, the levels'
layouts and their sign-off were therefore not made, and the question is
put in the closing note of release 1.3 rather than unfreezing the
placement.

2. The Patch by Function
========================

The 1.1 hold (``put_write_valid & forced``) is found as before (run
metal_reach): a tree of 19 nets with 62 loads. In every one of the 32
entries, on both levels, the netlist already has the compare of descriptor
bits 2:1 against the command's, inside the ``DISARM`` compare, so each
entry needs only one added one-bit compare (bit 0) and one and-or mask that
gives the picker ``fired & ~(hold & equal)``. That core is 64 gates, against
257 in run metal_reach, which looked only for single-bit compares. The
round-robin pointer's enable needs one more gate.

The core alone does not give the 1.2 function. Synthesis shared the hold
and the fired flags between the picker and the logic around it, and used
the fact that no pick comes with the 1.1 hold. With every picker load of
the fired flags masked and every load of the hold tied, 514 endpoints
differ from the 1.2 netlist: the entries' own state (ages, owed counts,
generations) reads the fired flags through gates that the picker also
reads, and the put-field write's grant and SRAM addresses read the hold
through gates of the picker.

The script then gives each net two words, the old one and the picker's,
and works back from the endpoints. Gates needed both ways are cloned for
the picker, and an endpoint that takes neither word is followed up to four
gates deep for inputs whose versions give its word. On both levels this
leaves 139 endpoints that no mix reaches, besides the round-robin pointer's
32, whose gate is looked for only once the rest agrees. They are listed
below from the base.
::

   still differs: u_descriptor_store.g_ram[*].u_put_ram.u_macro/addr_in[*] x64
   still differs: u_fire_picker.priority_mask[*]$_DFFE_PP_/D x32
   still differs: u_trigger_table.g_entry[*].u_entry.fired$_DFFE_PP_/D x20
   still differs: u_trigger_table.g_entry[*].u_entry.reading$_DFFE_PP_/D x14
   still differs: u_trigger_table.g_entry[*].u_entry.pending$_DFFE_PP_/D x11
   still differs: u_fire_picker.picked_descriptor[*]$_DFFE_PP_/D x11
   still differs: u_descriptor_store.g_ram[*].u_put_ram.u_macro/ce_in x8
   still differs: u_descriptor_store.g_ram[*].u_put_ram.u_gate.u_icg/ENA x8
   still differs: u_trigger_table.g_entry[*].u_entry.armed$_DFFE_PP_/D x3

The cause shows in a scratch session on the same netlist (not committed).
The 1.1 hold is not a cut of the netlist: besides the 19 nets of its whole
function, 443 nets that the ``wait_count`` registers reach without passing
through them lie in the cone of the picked descriptor, so synthesis let the
picker read parts of the hold (the forced compare and the write decode)
apart. With the hold's nets tied and every fired flag masked, the picker
still sees part of the hold, and on one random state it selected entries 1
and 13 together where the 1.2 netlist picks entry 1. The put-field SRAMs'
address and enable pins take that pick, so no mix of the two versions four
gates deep gives them.
By then 560 gates (base) and 572 (revised top) were cloned, more than twice
the 257 of run metal_reach. The SAT proof of the result then finds 372 of
the 12,635 endpoints different on each level, the 171 above and 201 that
differ only in cases too rare for the random words, and the script stops
there.
::

   proof: 12635 endpoints compared with the new netlist, 372 differ, 12464 SAT queries
   patch: 644 gates (mask (and-or) 32, mixing clone 20, one-bit compare 32,
     picker clone 560), 178 load pins moved, 2 hold loads tied

3. Setup Bound of the Masks
===========================

Whatever the rest of the patch, each entry's fired flag must reach the
picker through a gate that also takes the hold. The hold's first net
settles at 595 ps on the base and its buffer tree at 610 ps, while the
fired flags settle at 441 to 474 ps, so every entry's worst path through
its flag gains at least the difference plus the mask's own delay. The
bound below takes an unloaded mask of 20 ps and no wire.

=================  ===============  ===============  ======================
Level              Worst bound,     Worst bound,     Entries below zero,
                   first net        buffer tree      first net
=================  ===============  ===============  ======================
Spare base         -70.7 ps         -85.6 ps         18 of 32
Spare revised top  -66.5 ps         -81.4 ps         15 of 32
=================  ===============  ===============  ======================

The worst entries are 27 and 29 (77.4 and 88.3 ps of slack through their
fired flags today, to an entry's ``reading`` flag through the picker and
the 1.1 walker patch's logic). The 1.1 hold itself has only 17.6 ps on its
own path into the picker (the second path of the spare base's sign-off
report, from ``wait_count[2]`` to entry 15's ``reading`` flag). A patch that keeps the
placement cannot close setup unless the hold comes about 90 ps earlier,
which needs its compare (``wait_count`` against ``WRITE_WAIT``) in a
register of its own, or the paths from the fired flags get that much
faster, which needs the picker rebuilt. The first adds a flop on the frozen
clock tree, and the second moves or removes start cells. A copy of the
hold's compare in new fast cells beside the picker was not tried. By
estimate (three levels of SLVT and-or gates of about 25 ps from registers
that settle at about 430 ps, and one buffer to reach 32 masks) it would
settle near 530 ps, which still leaves entry 27 a few picoseconds short
before the masks' own wires and loads, and it would not cure the shared
logic of section 2.

4. Copied Cones for Comparison
==============================

``make put-cone`` takes the patch as copies of the 1.2 netlist's changed
cones (the method of release 1.1), ties the 1.1 hold, and places the copies
into the spare base with the rest locked, then repairs the changed
neighbourhood.
::

   functional_patch: 390 endpoint pins changed, 2137 cells to add
   eco: 1988 cells of the old cones removed
   eco: 2139 cells placed
   eco: WNS -1002.2 ps, hold 12.2 ps before repair
   eco: 2649 cells added or resized by repair, 4214 more wires taken out
   eco_place: WNS -181.7 ps, hold 12.2 ps

This removes 1,988 start cells, and its repair leaves setup 181.7 ps short
at global route. It is further from closing than the 1.1 walker ECO was at
the same step, and it breaks the frozen placement by construction.

5. A New Implementation for Comparison
======================================

The 1.2 RTL was also taken through the base's whole flow from scratch, as
a measure of what a new implementation would give. The placed database of
run put_read_path was routed with ``make final gds
BUILD=build/put_path/put`` and the 1.2 copy's RTL files (one minute to the
final database), and the whole sign-off command ran on it with a
configuration outside the repository that includes the project's limits,
names the 1.2 RTL and the layout's own netlist, and freezes nothing (27
minutes, 7 threads). It passed 28 checks and failed only the record check,
because no record row exists for such a level. The main figures are listed
below, beside the 1.2 base.

=================================  ==================  ==================
Figure                             New implementation  1.2 base (spare)
=================================  ==================  ==================
Setup at SS                        +72.1 ps            +16.1 ps
Hold at FF                         +12.5 ps            +13.0 ps
Static IR drop                     0.63%               0.63%
DRC violations                     0                   0
Placed cells                       46,759              50,258
Mutants caught                     29 of 30, 19 of 20  29 of 30, 19 of 20
=================================  ==================  ==================

It has no spare cells, and its placement, clock tree and wiring are all
new, so it breaks everything that release 1.3 freezes, and its pins and
port budgets were not compared with the 1.2 databases'. It shows only that
the 1.2 RTL closes timing when the picker is built for it.

6. Not Done
===========

No cell was added to a database, no spare was used, and no net was routed.
The levels ``trigger_engine_put`` and ``trigger_engine_eco_put`` are
configured for CI's source and early checks (both early runs passed) and
have no layout. The resume order of held picks stays out of the cycle
model. The timing bound uses the flow's own extraction at the slow corner. A
scratch timing session on the sign-off's own database and parasitics of
the spare base (from the development build's sign-off run, not committed)
read 95.5 ps through entry 27's fired flag, the flag at 464.6 ps and the
hold's first net at 593.0 ps, which gives a bound of -52.9 ps for that
entry, about 18 ps less negative than the flow's, with the same result.

7. Landing Check
================

A clean clone of commit d2e96e4 with an empty ``HOME`` ran ``.ci/run``: 13
of 13 steps passed in 843 s, among them the 1.2 copy's source checks on the
put level (``put-signoff-source``) and the early sign-off of both put levels
(``put-early``).
