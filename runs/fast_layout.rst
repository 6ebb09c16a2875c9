=============================================================================
Run fast_layout: the 1 GHz Grade from Trial to Routed Layout
=============================================================================

1. Runs
=======

Each attempt took the grade through the whole flow in build/fast_flow
(``make fast-flow``, about seven minutes on 8 threads) and changed one or
two settings or the RTL, each at a cause that the previous attempt's
reports showed. Figures are the flow's own, at SS: placement estimate up to
the tree, global-route estimate at global route, and the flow's extraction
after routing. Attempts that overflowed by more than the limit of 8 edges
were routed in scratch with the limit raised, only to read their timing and
clock tree. The committed settings are those of attempt 8 (commit 530a99b),
and eco/fast.mk gives the reason for each.

2. Attempts
===========

The attempts are listed below. Overflow counts gcell edges over capacity
after the repair on global routes, with the count before the repair in
brackets.

===  ============================================  ========  ========  =========  ========
No.  Change                                        Tree      Groute    Overflow   Routed
===  ============================================  ========  ========  =========  ========
1    trial: base settings (run fast_trial)         +4.1      +13.4     63 (6)     not run
2    setup margin 15 ps, sizing only on global     +15.1     +11.2     13 (8)     +27.9
     routes, tree at 50 ps and 40 um, hold
     repair keeping 40 ps of setup
3    2 with the trigger-word read tree             -67.5     -85.7     45 (10)    not run
4    2 with sizing only after the tree as well     -9.4      -7.9      13 (19)    +15.5
5    2 with soft blockages over the pair           +2.8      -0.6      13 (14)    +16.3
     channels
6    2 with 15% router reserve and sink clusters   +7.2      -4.9      4 (14)     +5.6
     of 25 um
7    2 with placement density 0.55 and sink        +19.4     +19.7     39 (26)    not run
     clusters of 25 um
8    6 with the tree's skew bound at 20 ps         +16.4     +0.7      5          +22.0
===  ============================================  ========  ========  =========  ========

Attempt 1 overflowed after the repair on global routes, which rebuilt 821
logic cones and added 497 buffers and 624 hold buffers. Attempt 2 repaired
with a margin from the placement on and only sized and buffered on global
routes. Its development sign-off (with the 1.4 netlist at 1.176 ns as the
equivalence reference, so its equivalence check does not count) gave setup
+30.33 ps, hold +13.06 ps and 111.6 mW, with routing, DRC, IR drop and
clocks passing, and no hold cell on its 20 worst setup paths. The 13 edges
over lay in the channel of the second pair of trigger-word SRAMs in the
lower row (x 80 to 97 um, y 60 to 80 um), where the nets were the read
data of SRAMs 1, 2, 3, 5, 6 and 7, and over the table at (153, 65) um. That
channel held 1,871 cells (778 of them rebuilt cones), against 49 in the
first pair's channel.

Attempt 3 took the read tree of the layout review (item L3 in the Trigger
Engine Design Review, section 9), proved equal to the 1.4 RTL (3,824 of
3,824 compare points). The first level of each pair was placed in the
channel between the rows (median y 101 to 105 um), not in the pair's own
channel, and the tree's select bit, with 512 loads a read, made the worst
path 85.7 ps short. Attempt 4 showed that the rebuilt cones cost no proof
(the equivalence check passed in 41 s against the same synthesis), so
rebuilding stays allowed before global routing. Attempt 5 moved the
overflow into the channel between the rows. Attempt 7 spread the cells and
overflowed more. Attempt 6 let the global router use 85% of each layer,
because the detailed router had closed every edge of attempt 2 with no
violation. Its worst path ran from trigger-word SRAM 3, whose clock came
64 ps after the table's registers, so attempt 8 bounded the tree's skew at
20 ps.

Synthesis at high effort was also tried on attempt 6's settings. Its
estimate met 1.000 ns, where the default's missed by 30 ps, but the layout
ended at -17.5 ps, and it was not taken.

3. Result
=========

Attempt 8's flow ends at +22.0 ps after routing and +20.2 ps after the
spare stage, with hold +14.1 ps, 61,467 logic cells and 5 edges over at
global route, all closed by the detailed router. The worst path of each
class on the routed flow (``make fast-paths FAST_PATHS_STAGE=10_final``)
is listed below, beside the 1.4 base's routed flow at 1.176 ns.

==================================  ================  ================
Class                               Grade, 1.000 ns   1.4, 1.176 ns
==================================  ================  ================
Accumulate                          +71.9 (42)        +50.5 (42)
Update bus to fired flag            +68.4 (36)        +74.2 (41)
Fire pick to trigger-word SRAM      +76.2 (33)        +204.0 (39)
Fire pick to put-field SRAM         +101.7 (36)       +234.4 (36)
Into the queue stage                +143.6 (41)       +168.0 (41)
Out of the queue stage              +83.7 (45)        +101.8 (44)
Trigger word to the table           +22.0 (40)        +87.7 (43)
Launch mux to ``launch_data``       +211.8 (13)       +383.4 (13)
``launch_ready`` in                 +122.4 (7)        +146.1 (11)
Event intake                        +130.6 (5)        +326.7 (5)
Event ready out                     +341.3 (14)       +424.5 (12)
Command port                        +120.9 (11)       +155.4 (13)
==================================  ================  ================

The 20 worst setup paths all run from trigger-word SRAM 3 into entries'
state, between +22.0 and +26.1 ps, and carry no hold cell. The 1.4 base's
20 worst carry 42, with three (92.0 ps) on its worst path
(``make fast-hold-report``). The project's clock tree check on the routed
flow gives 51.5 ps at TT on every tree pin (71.0 ps at SS), the worst at
counter bank 5's read gate, and 86.2 ps of skew at SS over insertion delays
of 332 to 418 ps.

4. Later Checks (Release 1.6)
=============================

The read tree's proof was run again under its committed name, ``make
fast-rtl-equiv FAST_READ_TREE=1``, in a clean clone of commit e3d84af with
its own build folder. The patched copy synthesized to 49,116 cells, and
the equivalence check with the 1.4 RTL ended EQUIVALENT: 3,824 of 3,824
compare points compared, 213 outputs and 3,392 pins of the 24 SRAMs, in
7.2 s.

The grade's settings said that the tree aims at 50 ps at the slow corner.
The tree builder's log of the routed flow says what the aim binds: the
leaves of the tree aim at 50.0 ps at the registers, where the rows have
room, and the largest slew at a register is 49.4 ps, with latencies of
383.8 to 411.5 ps and 27.7 ps of skew.

The aim is a limit at the registers' clock pins, on the timer's first
corner, the slow one, where the builder's own figure is 49.4 ps (39.5 ps on
extracted wires by the clock tree check). The clock gates' and buffers'
pins are not bound by it, and reach 71.0 ps at SS (51.5 ps at TT), held
only by the distance between tree cells and the size of the sink clusters.
The grade's setting is right, and its comment in eco/fast.mk and section
11.4 of the specification were corrected to say this. The setting is
unchanged, so the grade's final DEF is unchanged (run release_1_6 rebuilds
it byte for byte).
