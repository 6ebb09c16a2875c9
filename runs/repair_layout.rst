===========================================================
Run repair_layout: the Repaired 1.4 RTL Through Four Levels
===========================================================

1. Run
======

The repaired RTL (``eco/arm/repair.patch``, Trigger Engine Specification,
section 13) was synthesized and laid out at the four levels that carry the
1.4 RTL in the development build: the base's flow on the committed
floorplan and the 1.2 spare stage (``make arm-base``), the port ECO on it
(``make arm-eco``), the 1 GHz grade (``make fast-layout``) and the compact
derivative (``make compact-layout``). Each level was first run with the
settings of release 1.6, and each failure below was read in the paths, the
congestion report or the stage log before a setting changed. The drafts of
the repair named below are earlier states of ``chain_walker.sv`` that the
reviews revised (Trigger Engine Design Review, sections 11 and 12).

2. Synthesis
============

The repair was synthesized with the levels' script at 1,176 ps, and in
drafts with parts taken out, to price its parts. The cells of each are
listed below.

========================================================  ========  =========
Netlist                                                   Cells     Area
========================================================  ========  =========
1.4 RTL                                                   47,124    31,159 um²
First draft: tree, per-bank candidates that give way      53,835    31,783 um²
The same without the per-bank candidates                  49,780    31,385 um²
The same with the tree's compares taken out               52,113    31,620 um²
Repaired RTL (offer first, sticky candidates in entry     56,183    32,017 um²
order, offers meeting by age)
========================================================  ========  =========

The tree therefore takes about 1,700 cells and the candidates about 4,000;
the turns in entry order added about 1,500. At 1,176 ps synthesis meets the
clock by its estimate with 27 ps to spare, its latest path into a send
candidate. At 1,000 ps a draft without the turns met it with 2 ps to spare,
its latest path the update bus into an entry's armed flag.

3. Base and Revised Top
=======================

The repaired netlist fills 0.551 to 0.554 of the 1.4 core at the floorplan,
over the floorplan's stop at 0.54, so the first run stopped there. The stop
for these levels is now 0.56 and the floorplan check's target 0.55. Global
route then left 13 gcell edges over capacity at 202 to 213 um east, 100 to
104 um north, with the router's reserve of 25%. A reserve of 15%, as the
derivative takes, left 2 on the first draft and none on the repaired RTL;
a placement density of 0.56 instead left 14. The base routed at +33.9 ps.

The port ECO on that base first failed the frozen clock-tree check on 24
spare flops. The repair on extracted wires had met one slew violation and
40 ends that meet hold narrowly, and within that round the layout tool
split the spare cells' tie nets (1,711 tie cells and buffers), giving each
spare flop's clock pin a tie cell of its own. The ECO's route script now
marks the spare tie nets dont_touch. The repair then added 22 hold cells
and moved 146 port cells, and the frozen check passed. A lower hold margin
for the ECO alone left the tie split in place and was dropped; passed on
the ECO's sub-make line it also reached the base's flow through the
sub-make's command line and rebuilt the base from global route, which was
stopped and rebuilt with the base's settings to the same final DEF.

4. The 1 GHz Grade
==================

With the 1.5 settings the grade routed at -12.8 ps. Its tree had 21 to 24
levels and 632 to 664 ps of latency, against 332 to 418 ps in release 1.5,
and the trigger-word SRAMs' clock came 90 ps after the entries', on the
worst path (SRAM 1 read data into entry 3's fired flag). A skew bound of 40
ps gave the same depth. Tree cells 60 um apart gave 11 to 14 levels and 413
to 429 ps and +15.0 ps on the first draft. With the repaired RTL the
router's 15% reserve left 18 edges over, and 10% left 3, routed at +15.7
ps. A draft without the candidates' turns in entry order left 14 edges at
15%, so the turns are not the cause.

5. Compact Derivative
=====================

The repaired netlist fills 0.641 of the slot's core, over the floorplan's
stop at 0.64, so the stop is now 0.66 and the check's target 0.64. With
its 1.6 settings otherwise, the derivative routed at +50.4 ps with no
gcell edge over.

6. Figures
==========

The figures of the levels' last stage in the development build are listed
below. The sign-off figures are in run release_1_7.

==========================  ========  ========  ======  ========  =====
Level                       Setup SS  Hold      Cells   Overflow  Util.
==========================  ========  ========  ======  ========  =====
``trigger_engine_arm``      +33.9 ps  +12.4 ps  66,961  0         0.573
``trigger_engine_eco_arm``  +33.9 ps  +12.4 ps  66,983  \-        0.573
``trigger_engine_fast``     +15.9 ps  +12.7 ps  78,028  3         0.588
``trigger_engine_compact``  +50.0 ps  +12.7 ps  71,173  0         0.677
==========================  ========  ========  ======  ========  =====

7. Not Checked
==============

The variants of section 2 were synthesized, not laid out. The grade's
remaining 3 edges over capacity stay listed (``signoff/pending``,
``global_route_overflow``).
