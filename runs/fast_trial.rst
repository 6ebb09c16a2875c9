=============================================================================
Run fast_trial: the 1.4 RTL at 1.000 ns through Placement
=============================================================================

1. Run
======

The 1.4 RTL was synthesized with the unchanged script at the 1 GHz grade's
period and port budgets (``make fast-synth``), and placed by the base's
flow with its own settings on the committed floorplan, with the revised
top's launch pins (``make fast-placed``, commit b5bac5c, before any
setting of the grade was added). The worst path of each class was then
timed at the slow corner on the placement estimate with ideal clocks
(``make fast-paths``, flow/path_classes.tcl), beside the same stage of the
1.4 base at 1.176 ns. The fifth column gives the 1.4 figure that the
release named, from run release_1_4 or the routed base.

Synthesis gave 48,049 cells (15.95% SLVT) against 47,124 at 1.176 ns, and
its own layout estimate missed 1.000 ns by 30 ps, on the update bus into an
entry's fired flag.

2. Paths
========

Slack is in ps and depth counts the cells between the startpoint and the
endpoint.

==================================  ================  ================  =================
Class                               Grade, 1.000 ns   1.4, 1.176 ns     1.4 named
==================================  ================  ================  =================
Accumulate                          +70.6 (29)        +57.5 (35)        +61.3 at sign-off
Update bus to fired flag            +72.0 (31)        +52.1 (31)
Fire pick to trigger-word SRAM      +107.0 (23)       +234.9 (24)       +204.0 routed
Fire pick to put-field SRAM         +112.1 (22)       +229.7 (24)
Into the queue stage                +96.1 (30)        +132.9 (33)       +167.8 routed
Out of the queue stage              +94.3 (31)        +106.0 (36)       +101.7 routed
Walker registers to the table       +88.9 (38)        +106.0 (36)
Trigger word to the table           +25.9 (33)        not timed
Launch mux to ``launch_data``       +256.7 (3)        +414.3 (4)
``launch_ready`` in                 +179.8 (6)        +200.9 (8)
Event intake                        +239.0 (3)        +411.1 (3)
Event ready out                     +394.8 (3)        +475.4 (3)
Command port                        +146.4 (8)        +188.9 (8)
==================================  ================  ================  =================

Every class meets 1.000 ns on the placement, and the port classes keep
more than 140 ps against the new budgets. The worst path of the design is
the trigger word from an SRAM's read data through the walker's word select
and history compare into an entry's state (+25.9 ps, SRAM 5 to entry 18's
fired flag). The same placement, continued through the tree and global
route, gave +4.1 ps after the tree and +13.4 ps at global route, where the
repair rebuilt 821 logic cones and added 497 buffers and 624 hold buffers,
and global route left 63 gcell edges over capacity (6 before the repair).
The run stopped there. Run fast_layout gives the attempts that followed.
