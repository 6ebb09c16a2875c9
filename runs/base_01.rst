=========================================
Run base_01: First Placement of the Core
=========================================

1. Run
======

The core RTL with ``ENTRIES`` = 32 went through synthesis, floorplan, global
placement with scan stitching, design repair, detailed placement and setup
repair. Clocks are ideal, the corner is SS (0.63 V, 100 C) with 5% OCV, 10%
on the SRAMs and 35 ps of setup uncertainty. The SRAM timing rests on their
typical-only views, so the slacks are estimates.

2. Figures
==========

The floorplan and placed figures are listed below.

========================================  =====================
Figure                                    Value
========================================  =====================
Cells after synthesis                     39,217 (8,924 flops)
Standard cell area, scan flops counted    6,683 um2
Macro area (LEF)                          24,719 um2
Die                                       316.66 x 197.81 um
Aspect ratio                              1.601
Utilization at the floorplan              52.6 %
Cells after setup repair                  42,759
Utilization after setup repair            53.2 %
Global placement overflow                 0.099
Setup WNS / TNS                           +47.4 ps / 0 ps
Hold WNS (ideal clocks)                   +2.3 ps
========================================  =====================

The stages moved the worst setup slack as follows.

==============  =========  ===========
Stage           WNS (ps)   TNS (ps)
==============  =========  ===========
2_floorplan     +67.8      0
3_global        -76.7      -1,425
4_repair        +33.5      0
5_detail        +30.7      0
6_placed        +47.4      0
==============  =========  ===========

3. Worst Paths
==============

Every one of the 30 worst endpoints is a fire or armed flag of a trigger
entry, or the walker's probe counter. The worst path starts at an update bus
value register, passes a buffer tree of fanout 42 and then a 48-bit
threshold compare that synthesis built as a ripple of 24 OA222 and OA332
gates, and ends at the entry's next state::

   u_update_bus.bus1_value[2]$_DFF_P_/QN         55.8
   rebuffer4936/Y (INVx8, fanout 42)            100.3
   _68235_ .. _68287_ (24 stages)               939.6
   u_trigger_table.g_entry[23].u_entry.armed/D 1065.1   slack +48.1

The compare takes about 840 ps of the 1,106 ps available. Synthesis chose
the ripple because its estimate met the clock, and setup repair then left it
in place. The bank accumulate (``result_value``) follows at +66 ps. No RTL
change is needed at this stage, but the compare has no room for the clock
tree's skew beyond about 45 ps.

4. ECO Budgets
==============

The same placement was timed against the revised top level's budgets
(``make eco-margin``) and against the base budgets (``make base-margin``).
The pins stay where the base puts them, so the launch figures are those of
the east edge.

==================  ==============  ===============
Port group          Base (ps)       ECO (ps)
==================  ==============  ===============
Event inputs        +415.7          +300.7
Launch outputs      +470.2          +350.2
``launch_ready``    +191.5          +191.5
==================  ==============  ===============

5. Checks
=========

``make check-floorplan`` passed on outline, macros, pins, M7 bands, layers,
placement and the 16 chains. ``tests/check_floorplan_faults.py`` planted a
rotated macro, a launch pin on the south edge, a missing M7 band and a cut
chain input, and the check failed on each with the expected message.
``make check-design`` failed, as it should, on a copy of the constraints in
which ``launch_ready`` was misspelt (one input port without a delay, and the
timer's warning that the port was not found).

A static IR estimate of this placement, with each 256x128 SRAM at 6.3 mW and
each 128x64 at 4.3 mW (sign-off's figure and an active clock pin), gave 1.18%
on VDD and 1.16% on VSS at 0.63 V. Clock tree, routing and the sign-off IR
check were not run.
