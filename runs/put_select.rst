================================================================
Run put_select: Put-Field Hold as a Late Select, Routing Halted
================================================================

1. Runs
=======

Run put_patch stopped because the 1.2 rule puts the late put-field hold in
front of the whole fire picker. This run builds the change the other way
round, so that the hold arrives only after the picker, and takes it as far
as the routing step on both spare levels of the development build, whose
spare levels equal those of run release_1_2 (the spare stage ran again in
this session from the committed scripts and gave the same summary: setup
0.8 ps on the flow's own extraction, 50,258 cells).

==================================  =========================================
Step                                What it does
==================================  =========================================
held netlist                        the 1.2 RTL with the put-field hold's
                                    condition (``put_write_valid & forced``)
                                    taken as true (``eco/put/held.patch``),
                                    synthesized by the same script (14 s)
``scripts/hold_select.py``          the patch by function on each spare
                                    level's netlist, proved against the 1.2
                                    netlist (``make`` target
                                    ``.../patch/patch.tcl``)
``eco/put_place.tcl``,              new cells into fill with every start
``eco/put_spares.tcl``              cell locked, repair, spare mapping
                                    (``.../results/put_1_place.odb``)
``eco/held_route.tcl``              the changed nets on M2 to M5 with every
                                    other wire held; global route only in
                                    this run, and scratch variants
``scripts/hold_cut.py``             a variant of the patch with selects at
                                    inner nets of the picker, not placed
==================================  =========================================

The routing step does not finish, so neither put level has a layout,
sign-off run or record row beyond this one.

2. The Patch
============

The 1.2 RTL differs from the 1.1 RTL only in the cycles in which the 1.1
hold is true, so every endpoint of the 1.2 netlist is
``hold ? (1.2 function with the hold true) : (1.1 function)``. The second
term is the spare level's own net at the endpoint. The first comes from the
held netlist, whose gates are copied where no database net has the same
function (proved by SAT). Each changed endpoint then takes an and-or select
(``AO22``) whose select input is the hold's first net, found by its
function as in run put_patch. The hold's 62 loads in the 1.1 picker are tied
to the value that they have while the hold is false, which changes nothing
then and takes the hold's own path off the 1.1 picker. No start cell is
removed and none is rewired except at those 62 loads and at the changed
endpoints' pins.

Before any gate is written, the script proves for each changed endpoint
that the tied database equals the 1.2 netlist when the hold is false and
that the held netlist equals it when the hold is true. It then proves every
endpoint of the patched netlist equal to the 1.2 netlist. Given the 1.1
netlist in place of the held netlist, as a bad input, it stops at the first
of those proofs ("u_chain_walker.stage_arm$_DFFE_PP_/D of the held netlist
differs from the 1.2 netlist while the hold is true"); the proof of the
whole patched netlist stopped the inner-net variant of section 5.
::

   hold: first net _11611_ (complement), 19 nets in its tree
   ties: 62 loads of the hold's tree tied to the value with the hold false
   endpoints: 12635 compared, 390 changed, each proved equal to the database
     with the hold false and to the held netlist with the hold true
   patch: 2128 cells of the held branch, 375 selects, 2 hold drivers
   proof: 12635 endpoints of the patched netlist compared with the 1.2
     netlist, 0 differ, 27884 SAT queries

That is the base; the revised top gives 2,127 cells of the held branch and
379 selects, with the same proof (0 of 12,635 differ, 27,858 queries). Each
level's patch adds 2,567 and 2,570 cells with its ties. The changed
endpoints are the put-field and trigger-word SRAMs' address, enable and
clock gate pins (168), the entries' ``armed``, ``fired``, ``pending`` and
``reading`` flags (128), the walker's stage registers (45), the picker's
pointer and picked descriptor (43) and six others. Without the ties, the
changed endpoints were 348 and the held branch 2,070 cells.

The held branch is about the size of the copied cones of run put_patch,
because it is a second fire picker with its descriptor paths to the SRAM
addresses; the 1.1 picker beside it still serves the cycles without a hold.

3. Placement and Timing
=======================

The new cells take their SLVT flavour, are drawn to the least wire length
from the locked start cells and then spread to a density of 0.65, and are
legalized into the fill. Repair sizes and buffers new cells only; an
existing cell may then change its threshold voltage in its own footprint
where setup needs it (a few took another drive of the same width: 7 on
the base, 5 on the revised top). Repair moved some start cells to make
room (273 on the base, 179 on the revised top), and the step puts each one
back and legalizes the new cells around it, so that every start cell
stands where it stood. New cells of a
spare's function take a free spare within 10 um where their slack on the
global route's wires is at least 60 ps, and each spare used is replaced in
kind beside it.

=================================  ==================  ==================
Figure (global route estimates)    Spare base          Spare revised top
=================================  ==================  ==================
Cells placed by the patch          2,567               2,570
Setup before repair                -1,328.6 ps         -1,045.8 ps
Setup after repair                 -19.8 ps            -126.5 ps
Fire pick to put-field SRAM pins   +42.9 ps before     +54.7 ps before
                                   (extracted),        (extracted),
                                   +15.7 ps after      -126.5 ps after
Hold after repair                  +12.2 ps            +12.2 ps
Existing cells given another       4,621 (4,533 to     4,425 (4,321 to
master in their footprint          SLVT)               SLVT)
Spares used, and their distance    132, median 6.9 um  132, median 7.6 um
Nets to route                      10,250              10,081
=================================  ==================  ==================

The spares used on the base are 57 ``BUF``, 29 ``INV``, 11 ``AND2``, 10
``AO22``, 8 ``OR2``, 5 ``NOR2``, 4 ``OAI21``, 3 ``NAND2``, 2 ``XOR2``, 2
``AOI21`` and 1 ``XNOR2``, all within 10 um of the cell that they replace.
The revised top's worst path runs through the held branch to a put-field
SRAM's address, with 102.8 ps on one ``OA22`` that drives a long wire, and
the base's worst path is an entry's ``reading`` flag. The setup figures are
global route estimates from the flow's own extraction rules and are no
sign-off figures. The threshold voltage swaps are far more than the issue's
"resize only where timing needs it" had in mind; they are listed in each
level's ``reports/put_vt_swaps.txt`` and were not pruned.

The placement of the base's patch is drawn in
``doc/trigger_engine_put_placement.png`` (``make put-picture``): new cells
in orange, used spares in red. Most of the held branch sits left of the
fire picker and along the channel between the SRAM rows.

4. Routing with the Masks from V5 Up Held
=========================================

Every global route below holds every wire that the patch did not change,
as special wiring, and routes the changed nets. The figures are for the
base with its ties, spread to 0.65, except where said.

===========================================  ================================
Layers open to the changed nets              Global route
===========================================  ================================
M2 to M5 (what release 1.3 allows)           5,462 gcell edges short, 6.4% of
                                             the die over capacity, 208% at
                                             (108.3, 109.4) um; M2 1,596 and
                                             M4 3,868 of the overflow
M2 to M5, nets that reach no layer above M5  4,862 edges short (patch
routed again too                             without ties)
M2 to M6                                     no overflow
M2 to M7                                     no overflow
===========================================  ================================

Without the spreading (least wire length only, patch without ties), 7,451
edges were short. The shortage is on the horizontal layers M2 and M4 over
the picker; M6, the next horizontal layer, is one of the held masks.

Detailed routing was then tried in scratch sessions, none of them a
committed step:

* M2 to M5, all other wires held (patch without ties): the router stopped
  before its first pass on 24 pins of new cells with no access point (``DRT-0073``), where held
  wires on M1 and M2 cross the cell. The committed ``held_route.tcl`` now
  also routes again any net whose M1 or M2 wire crosses a new cell
  (``HELD_CLEAR_INSTS``, 1,057 nets on the base).
* M2 to M5, nets below V5 routed again, congestion allowed (patch without
  ties, least wire length only): violations rose from 128,514 to 201,159
  in the first pass, and the run was stopped.
* M2 to M6, all other wires held but those crossing new cells: 15,277
  violations fell to 673 and rose to 1,511 after 18 passes, where the
  router stopped, mostly end-of-line keep-out and spacing on M2 to M5.
* M2 to M6, every net that reaches no layer above M6 routed again (32,650
  nets): 811 violations after three passes, and 616 after a second call,
  where the router stopped because the count no longer fell.

* The same, with the new cells spread to 0.5 and padded by a site on each
  side (setup -101.5 ps at global route on the base): 732 violations after
  three passes, where the router stopped; 666 of them lie between nets that
  it routed itself, mostly end-of-line keep-out and spacing, and 665 of the
  707 located in the report fall in one window of 20 by 40 um, x 120 to 140
  and y 60 to 100 um, over the fire picker, where the new cells fill the
  gaps between the 1.1 picker's cells.
* The same at a density of 0.65, with the new cells kept out of that window
  by a placement blockage at each legalization: setup fell to -349.9 ps at
  global route on the base (the cells stand further from their loads), and
  detailed routing (M2 to M6, every net below M7 routed again) began at
  81,340 violations and stopped at 6,430, so the blockage made both worse.
* For comparison, the same routing of the spare base without the patch
  (48,467 nets routed again on M2 to M6, those reaching M7 held) ended with
  no violation after eleven passes, so the method itself routes clean and
  the violations come with the patch's cells and nets over the picker.

So the patch does not route with V5 and M6 held, and did not route clean
in these attempts with them open either.

5. Selects at Inner Nets
========================

``scripts/hold_cut.py`` looks for database nets that equal a net of the
1.2 netlist while the hold is false but not while it is true, and puts the
selects there instead of at the endpoints: 1,091 such nets, of which a cut
of 135 made every endpoint right by random words, and each of the 135 was
proved equal to its 1.2 counterpart with the hold false (90 take a select
with a held counterpart, 45 a copy of the 1.2 cone). The SAT proof of the
result still found 230 endpoints different (the walker's stage registers
among them), since the 1.1 logic after the picker relies on the 1.1 hold in
cases too rare for the words. With selects of their own at those 230
endpoints the patch is proved (0 of 12,635 differ), but it adds 2,171 cells,
no fewer than section 2's. It was not placed.

6. Cause and Question
=====================

A patch that keeps every start cell needs a second fire picker with its
descriptor paths, about 2,100 cells beside the 1.1 picker, and its timing
is within reach of repair on the base (-19.8 ps at global route) but not
yet on the revised top (-126.5 ps). Its wires do not fit on M2 to M5 over
the picker: with the masks from V5 up held, global routing is 5,462 gcell
edges short, and it fits only once M6 is open. Release 1.3 asks for M6, V5,
M7 and V6 unchanged, so the ECO stops here, and the closing note asks again,
with the option that this run adds: release V5 and M6 (M7 and V6, with the
top's reserved bands, stay), at the cost of their two masks.

7. Not Done
===========

No put level was routed, so there is no final database, GDS, sign-off run,
own check, hand-off, record row or release run for them, and the spare
report's histogram was not made again. Release 1.2's layouts stay the
delivered ones. The scratch routing variants of section 4 and the global
route checks are not committed steps; their inputs are the committed
placement step's DEF and net lists.

8. Landing Check
================

A clean clone of commit 489e352 with an empty ``HOME`` ran ``.ci/run``: 13
of 13 steps passed in 880 s (an earlier clone of 4266eca: 13 of 13 in
854 s). The later commits change comments and this record only.
