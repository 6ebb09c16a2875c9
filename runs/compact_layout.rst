=============================================================================
Run compact_layout: the Compact Derivative Routed and Signed Off
=============================================================================

1. Run
======

``make compact`` took the 1.4 RTL through the flow stages of 1.4 in the
floorplan of the Trigger Engine Specification, section 12 (attempt 2 of run
compact_trial), and the 1.2 spare stage added the spares to the routed
database (commit b51e878). The sign-off ran on the result in the
development build (``signoff run signoff/trigger_engine_compact.toml``,
``--out build/signoff/trigger_engine_compact``), and ``make compact-checks``
ran the project's own checks with the views read-back (commit 7d06cb0,
which changes only the floorplan comparison's handling of the supply pins).

The first build of the level set the scan ports' functional budgets to the
revised top's 530 ps in and 470 ps out. Its sign-off failed the sdc check on
15 scan inputs and 15 scan outputs, because the locked limits' catch-all
gives every other port the event and launch budgets (645 ps in, 590 ps
out). The level now passes those budgets to synthesis, the flow, the spare
stage, the hand-off and the sign-off (``PORT_INPUT_PS``,
``PORT_OUTPUT_PS``), and was built again from synthesis. Every figure below
is from that second build.

The flow's settings differ from the 1.4 base's as listed below.

====================================  ==========  =====================
Setting                               1.4 base    Compact derivative
====================================  ==========  =====================
Die                                   317.088 um  272.160 um wide
West intake, east strip, south strip  14, 18, 10  4, 2, 6 um
Pair channels                         12.2 um     8.3 um
M6 strap pitch                        5.4 um      10.8 um
Router reserve, M2 to M7 (M6)         25% (15%)   15% (15%)
Tree slew aim at the registers, SS    60 ps       50 ps
Distance between tree cells           60 um       40 um
Sink clusters across                  free        25 um
Setup slack that hold repair keeps    0 ps        40 ps
====================================  ==========  =====================

2. Result
=========

The level is SIGNOFF PASS in every check but record, which needs the
record run's row (run release_1_6). Its figures are listed below beside
the 1.4 revised top's (run release_1_5, which rebuilt it byte for byte).

====================================  ====================  ====================
Figure                                Compact derivative    1.4 revised top
====================================  ====================  ====================
Die                                   272.160 x 198.000 um  317.088 x 198.000 um
                                      (53,888 um²)          (62,783 um²)
Setup at SS                           +70.19 ps             +61.30 ps
Hold at SS, FF                        +35.51, +12.58 ps     +34.77, +12.83 ps
Shift mode setup at SS                +588.0 ps             +535.1 ps
Static IR drop                        0.97%                 0.62%
SLVT share (own check)                9.22%                 11.42%
Cells, of them spares                 57,748, 1,297         57,637, 1,510
Spare clusters, worst and median      85, 18.4 and 8.0 um   99, 18.3 and 8.1 um
reach
Utilization at the floorplan          62.3%                 53.4%
Utilization after routing             65.2%                 55.7%
Global route overflow                 0 edges               3 edges
Router and sign-off DRC               0, 0                  0, 0
Wirelength                            710,264 um            745,881 um
Power, bench workload at TT           95.42 mW              95.26 mW
SRAMs in it                           87.30 mW              87.30 mW
Clock-pin slew (sign-off)             33.1 ps               41.1 ps
Every tree pin at TT (own check)      38.1 ps               59.5 ps
Port skew at SS                       17.9 ps               22.1 ps
Mutants, control mutants              29 of 30, 19 of 20    29 of 30, 19 of 20
Line and branch coverage              100%, 100%            100%, 100%
====================================  ====================  ====================

The utilization counts the cells and macros over the core (the floorplan
check, without taps, at the floorplan; the sign-off's figure after routing).
Power is the bench's workload on the final netlist with its extracted
parasitics, as for the other levels.

The worst setup paths at SS (sign-off) are listed below.

==========  ==========================================================  ========================================
Slack       From                                                        To
==========  ==========================================================  ========================================
+70.19 ps   ``u_ring_bridge.access_address[7]``                         ``u_status_registers.launches[31]``
+71.61 ps   ``u_ring_bridge.access_address[7]``                         ``u_status_registers.fires[31]``
+72.76 ps   ``u_update_bus.bus0_value[3]``                              entry 2's fired flag
+75.71 ps   counter bank 6's ``result_address[6]``                      bank 6's ``result_value[47]``
+79.22 ps   ``u_update_bus.bus0_value[0]``                              entry 22's fired flag
==========  ==========================================================  ========================================

The two worst run from the register ring's access address, whose
register stands in the west intake beside the ring pins (x 3.9 um), through
the address decode of the counter's clear and its 32-bit increment into the
top bits of the status counters, which stand 22 um east in the channel
between the west SRAM rows. The 1.4 revised top's worst path was counter
bank 6's accumulate (+61.30 ps), which is 14.4 ps better here.

The worst path of each class on the routed flow, timed on the flow's own
extraction (``make compact-paths COMPACT_PATHS_STAGE=10_final``), is listed
below beside the revised top timed the same way. Slack is in ps and depth
counts the cells between startpoint and endpoint.

==================================  ================  ================
Class                               Compact           1.4 revised top
==================================  ================  ================
Accumulate                          +65.1 (44)        +50.5 (42)
Update bus to fired flag            +59.2 (44)        +73.5 (41)
Fire pick to trigger-word SRAM      +153.2 (36)       +203.9 (39)
Fire pick to put-field SRAM         +144.4 (35)       +234.4 (36)
Into the queue stage                +188.6 (41)       +167.8 (43)
Out of the queue stage              +111.9 (37)       +101.7 (44)
Walker registers to the table       +111.9 (37)       +101.7 (44)
Trigger word to the table           +81.2 (38)        +87.7 (43)
Launch mux to ``launch_data``       +243.6 (13)       +164.7 (13)
``launch_ready`` in                 +180.1 (9)        +109.9 (11)
Event intake                        +214.6 (5)        +211.5 (5)
Event ready out                     +441.5 (12)       +424.4 (12)
Command port                        +195.7 (12)       +155.4 (13)
==================================  ================  ================

The fire pick loses 51 ps to the trigger-word SRAMs and 90 ps to the
put-field SRAMs against the revised top, and both keep more than 140 ps. The launch
port gains 79 ps, because its registers now stand beside the south pins.

3. Global Route
===============

Global route left no gcell edge over capacity, before or after the repair
on global routes, and the detailed router ended with no violation. The
router's tightest area is (71.8, 109.4) to (74.1, 111.7) um, the west
column's inner pair channel under the upper row, at 110% of what detailed
routing fills, with 0.3% of the die over 100%. The congestion picture of
run compact_trial shows the same places.

4. Clock Tree
=============

The tree builder's aim is a slew limit at the registers' clock pins, at
the slow corner, the first of the two corners that the flow loads at the
tree (the release 1.5 grade's log, run fast_layout, section 4). The level
takes 50 ps there, tree cells at most 40 um apart and sink clusters at most
25 um across, and holds every tree pin, gates and buffers included, to 52
ps at TT, 8 ps under the project's 60 ps. The own clock tree check gives
38.1 ps at TT (54.4 ps at SS), at a tree buffer, so the margin is 21.9 ps.

The tree of ``clk`` has 9 to 11 levels (the builder's log), and its
registers see 298.8 to 383.5 ps of insertion delay at SS, with 84.8 ps of
skew over all register pins (own check on extracted wires; 41.0 ps by the
sign-off's measure, between registers that a path joins). At TT the figures
are 220.5 to 283.0 ps and 62.5 ps. The clock paths of the worst path of the
design and of the worst paths into a trigger-word SRAM, a put-field SRAM
and a counter bank split as listed below, in ps at SS
(``make compact-clock-latency``).

==============  ========  =====  =====  ======  ======  ======  ======  =====
Path            Clock     Total  Port   Root,   Clock   SRAM    Below   Leaf
                path                    trunk   gates   gates   gates   buf.,
                                                                        net
==============  ========  =====  =====  ======  ======  ======  ======  =====
Worst           launch    355.6  8.0    250.7   0       0       0       96.9
Worst           capture   316.0  6.8    274.5   0       0       0       34.7
Trigger SRAM    capture   320.2  6.8    227.2   0       16.7    33.8    35.7
Put SRAM        capture   327.1  6.8    190.2   0       25.6    34.9    69.6
Bank            capture   311.9  6.8    193.7   0       16.6    34.0    60.9
==============  ========  =====  =====  ======  ======  ======  ======  =====

The trunk takes 190 to 275 ps, 60 to 85% of the latency: the clock enters
in the middle of the west edge, and the builder joins distant sinks in twos
to fours, so a register in the centre sits 7 to 10 buffers of about 30 ps
from the pin. The SRAM clock gates add 17 to 26 ps and the buffers below
them 34 ps. Leaf nets add at most 3.2 ps. A tree with tree cells 60 um apart
was built to see whether a shorter trunk comes from fewer cells
(``COMPACT_ATTEMPT_SETTINGS=CTS_BUFFER_DISTANCE=60``, build folder
``build/compact_tree60``): it kept 9 to 12 levels, moved the insertion delay
to 289.1 to 377.6 ps with 88.5 ps of skew, raised the worst tree pin to 41.9
ps at TT, and routed at +40.4 ps against +59.2 ps by the flow's own timing,
so it was not taken. The trunk's length follows from the pin's place on the
west edge, which the revised top fixes.

5. Own Checks
=============

``make compact-checks`` passed every check: Vt mix (9.22% SLVT), clock
tree, scan shift on all 16 chains, the reset X runs of the RTL and of the
final netlist (four states), the floorplan check at the level's own targets
(aspect 1.375, utilization 62.3% at the floorplan, pins on their edges, 9,001
flops in 16 chains), the floorplan comparison with the revised top (313
west pins in the same places, 68 north and 146 south pins in the same
order), its two planted faults, and the views read-back. The floorplan
check at this level's targets fails on the revised top's layout (aspect
1.601 and utilization 53.4% against 1.375 and 62%, and the launch pins
moved from their floorplan places), as it must.

The views read-back read the level's LEF (272.16 BY 198, 527 pins on their
edges) and SS model in a one-instance top. The model's port slack is within
4.0 ps of the flat block timed on the views' parasitics in every group, and
36.4 to 40.0 ps below the sign-off's output slacks, within the check's
stated band of 50 ps below to 10 ps above (on the revised top 28.0 to 39.1
ps below). On the revised top's views, ``make test-views-check`` planted
seven bad views and each failed with its own message: a LEF of the wrong
size, a LEF pin removed and one renamed, a launch pin moved to the west
edge and one into the south edge's west half, a launch arc 200 ps slower
(-205.5 ps from the flat block), and a missing timing model.

6. Not Done
===========

The detailed router's figures are the flow's; the sign-off's DRC ran on
112 of the die's 560 windows, as for every level. The hand-off views were
written on the development build and read back by the project's own
one-instance top only.
