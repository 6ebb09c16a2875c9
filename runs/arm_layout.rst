=============================================================================
Run arm_layout: the 1.4 RTL as a New Implementation on the 1.3 Floorplan
=============================================================================

1. Runs
=======

Release 1.4 takes the 1.4 RTL, with its second walker read, through the
route of release 1.3: the base's whole flow on the committed floorplan
(``make arm-flow``, about three minutes on 8 threads), the 1.2 spare stage
(``make arm-base``) and the port ECO stage for the revised top (``make
arm-eco``). Each level was signed off once in a development run with the
committed configurations, and the project's own checks ran on both layouts.
The figures below come from the development build of commit 7ac01a2's RTL,
the RTL of every later commit.

2. ECO Route
============

An ECO of the routed 1.3 databases was measured first and not made. The
1.4 RTL's netlist has 7,145 cells more than the 1.2 RTL's from the same
synthesis script (47,124 against 39,979), 2.9 times the ceiling of 2,500
cells added or moved. Most are the install select of each entry, which
takes each of the 139 field bits from one of the two reads (about 4,400
cells), and the second read's history compare and word select. The cone
patch of release 1.1 (``make arm-patch``) stops on both 1.3 levels:
::

   functional_patch.py: the database lacks 45 endpoints, first
     [('u_chain_walker.queue_stage_arm$_DFFE_PP_', 'D'), ...]; a register or
     macro pin that only the new netlist has needs its own step

The 45 register inputs are the queue read's stage, which would need a
placement step of its own on the frozen clock tree. One measurement per
level was made, because the cell count rules out every ECO that keeps the
design (``signoff/pending``, ``arm_walker_eco``). The first draft of the
RTL, before finding A1, was taken through the same route once. Its base
reached +54.2 ps in the flow, and its development sign-off was stopped when
the review's fault was found.

3. Figures
==========

The figures of the development sign-off runs are listed below, beside the
release 1.3 levels (run release_1_3).

==============================  ==============  ==============  ==============
Figure                          1.4 base        1.4 ECO         1.3 base, ECO
==============================  ==============  ==============  ==============
Setup at SS                     +61.30 ps       +61.30 ps       +33.49 ps
Hold at SS, FF                  +34.77, +12.83  +34.77, +12.83  +33.51, +12.94
Shift mode setup                +536.1 ps       +535.1 ps       +571.4, +569.8
Static IR drop                  0.62%           0.62%           0.63%
Clock-pin slew, TT              41.1 ps         41.1 ps         41.1 ps
Clock slew, every tree pin, TT  59.5 ps         59.5 ps         54.0 ps
SLVT share (own check)          11.42%          11.42%          7.92%
Cells (spare cells)             57,637 (1,510)  57,637 (1,510)  48,286 (1,373)
Port skew                       22.1 ps         22.1 ps         18.1 ps
Power, workload at TT           95.2 mW         95.3 mW         94.9 mW
DRC violations                  0               0               0
Global route overflow           3 edges         \-              4 edges
==============================  ==============  ==============  ==============

Sign-off's checks passed at both levels but ``record``, which found no row
for the new levels in ``runs/signoff.csv``; the record run writes it. The
project's clock check holds every pin of the tree to 60 ps at TT, and the
worst pin, the clock pin of counter bank 5's read gate, has 59.5 ps, 0.5 ps
under the limit.

The frozen check of the base found pins, pin order and outline equal to the
1.3 base. Against it the base counts 46,007 cells added, 36,665 removed,
11,523 moved and 2,194 resized, and 103,401 nets rerouted, which is a new
implementation, beside the 1.1 walker ECO's 1,963 added, 163 moved and 9,813
nets rerouted and the ceiling of 2,500 cells added or moved. No spare of
the 1.3 clusters was used, because no ECO was made. The revised top's port
ECO added no cell, moved the 146 launch port cells and rerouted 291 nets,
and its frozen check passed on logic, pins (launch pins excepted), outline
and clock tree against the base.

The spare stage placed 99 clusters, 1,510 cells, in the new base's fill,
taking the place of 5,572 fillers. The reach of the 56,127 logic cells to
the nearest cluster is listed below.

============  ============  ========
Distance, um  Logic cells   Share
============  ============  ========
0 to 5        12,277        21.9%
5 to 10       25,437        45.3%
10 to 15      17,457        31.1%
15 to 20      956           1.7%
20 and more   0             0.0%
============  ============  ========

The worst is 18.3 um and the median 8.1 um. Global routing of the base
left 3 gcell edges one track over capacity, at 87 to 89 um east and 84 to
98 um north, between the west SRAMs of the lower row, and detailed routing
ended with 0 violations (``signoff/pending``, ``global_route_overflow``).

4. Worst Setup Paths
====================

The worst setup path of both levels at SS, +61.3 ps, is the accumulate of
counter bank 6 (pipeline stage 2 of specification section 5): from the
result address register, whose compare with the next operation selects the
bypass, through the 48-bit add to bit 47 of the result. Three hold buffers
on the startpoint's output take 92 ps of it. The update bus to the fired
flags, the worst path of release 1.3, is no longer the worst.

The new logic's worst paths were read by ``make arm-queue-path`` on the
flow's own extraction at SS. Out of the queue read's stage, the worst path
runs from its descriptor's bit 1, which selects the read SRAM's word,
through the history compare to the owed receive flag of entry 6, at
+101.7 ps. Into the stage, it runs from ``WRITE_WAIT`` in the status
registers through the forced compare to the stage's ``ARM`` flag, at
+167.8 ps. ``make arm-read-path-routed`` gives the fire pick's slack to the
trigger-word SRAM pins on the routed bases: +204.0 ps on the 1.4 base
against +142.3 ps on the 1.3 base.

5. Own Checks
=============

The own checks passed at both levels: scan shift through the 16 chains
(9,001 flops), reset X on the netlist and on the 1.4 RTL, clock tree, Vt
mix, the floorplan and scan targets, and the floorplan comparison, which
found outline, macros, 529 pins with their order, both M7 bands and the
111,960 power-grid shapes equal to the 1.3 base and to the 1.3 revised top.
The comparison's five planted faults were caught on the 1.4 base.
