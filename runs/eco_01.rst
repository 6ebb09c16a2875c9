=========================================
Run eco_01: Launch Port ECO on the Base
=========================================

1. Run
======

The revised top level moves the launch port (``launch_valid``,
``launch_ready``, ``launch_data[143:0]``) to the east half of the south edge,
tightens the launch output budget to 590 ps and the event input budget to
645 ps. The ECO ran on the signed-off base database of run layout_02
(``10_final.odb``), which make rebuilt identically from the frozen RTL and
scripts, and took about one minute on 8 threads from that database to the
merged GDS.

The 146 launch pins were placed on M5, the layer of the north pins, between
162.8 and 309.7 um along the south edge. Each pin keeps two tracks from the
nearest M5 strap, so that its wire leaves northward beside it. The M7 bands
lie above the pins' layer and are not touched. The buffer on each launch port
net was moved to the bottom row under its pin, with every other cell locked
during legalization (0.2 um of displacement at most). Fillers were taken out
of the south strip's east half only, and put back after routing. The 288
nets of the moved buffers lost their wires and were routed again by an
incremental global route and the detailed router, which left 19 violations
after its first pass and none after the second.

Every cell on a clock net that is a buffer, inverter or clock gate (676
cells) was marked so that no repair could size or move it. The repair on
extracted wires found nothing to mend, so the ECO adds, removes and resizes
no cell.

2. Figures
==========

The sign-off's comparison with the base layout is listed below.

======================  =======  =====
Figure                  Value    Limit
======================  =======  =====
Cells added             0
Cells removed           0
Cells resized           0
Cells moved             146
Added and moved         146      2,500
Nets rerouted           293
======================  =======  =====

The flow's own figures by step are listed below. Setup and hold are the
worst over the slow and the fast corner.

================  =========  ========  =========  ==========  ======
Step              WNS (ps)   TNS (ps)  Hold (ps)  Violations  Cells
================  =========  ========  =========  ==========  ======
base 10_final     +45.5      0         +12.7      0           46,705
eco_2_groute      +35.6      0         +11.2      \-          46,705
eco_5_final       +45.5      0         +12.7      0           46,705
================  =========  ========  =========  ==========  ======

The slack of the moved and tightened ports at the ECO budgets is listed
below, on the sign-off's slow-corner parasitics and on estimated wires from
placement (the figures of run layout_02). The launch outputs lose about
100 ps to the longer wires from the east channel, and the event inputs are
unchanged.

==================  ============  ===========  ============  ===========
Ports               Base, SPEF    ECO, SPEF    Base, est.    ECO, est.
==================  ============  ===========  ============  ===========
Event inputs        +211.0        +211.0       +181.4        +181.6
Launch outputs      +317.2        +219.5       +277.4        +147.7
``launch_ready``    +170.7        +124.1       +138.6        +87.0
==================  ============  ===========  ============  ===========

SIGNOFF_FIGURES_HERE

3. Checks of the Flow
=====================

The pin script stopped, as it should, when the edge gap left too few free
tracks (79 for 146 pins) and when it was given a file that is not a DEF.

OPEN_POINTS_HERE
