=========================================
Run eco_01: Launch Port ECO on the Base
=========================================

1. Run
======

The revised top level moves the launch port (``launch_valid``,
``launch_ready``, ``launch_data[143:0]``) to the east half of the south edge,
tightens the launch output budget to 590 ps and the event input budget to
645 ps. The ECO ran on the base's routed database (``10_final.odb``), whose
DEF equals the one signed off in run layout_02, and took about one minute on
8 threads from that database to the merged GDS. The whole sign-off command
then ran once on the ECO's configuration (48 minutes) and gave SIGNOFF PASS.
It ran with ``--record``, because this configuration had no figures in
``runs/signoff.csv`` yet, so its record check wrote them instead of comparing.

The 146 launch pins were placed on M5, the layer of the north pins, between
162.8 and 309.7 um along the south edge. Each pin keeps two tracks from the
nearest M5 strap, so that its wire leaves northward beside it. The M7 bands
lie above the pins' layer and are not touched. The buffer on each launch port
net was moved to the bottom row under its pin, with every other cell locked
during legalization (0.2 um of displacement at most). Fillers were taken out
of the south strip's east half only, and put back after routing. The 288
nets of the moved buffers lost their wires and were routed again by an
incremental global route and the detailed router, which left 19 violations
after its first pass and none after the second. The router changed five
more nets while it cleared them, so 293 nets differ from the base.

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
below. The SPEF figures were timed in OpenROAD on the slow-corner parasitics
of each layout's sign-off run, because the sign-off reports no slack by port.
The estimated figures come from ``flow/port_margin.tcl`` on the routed cells
with wires estimated from placement, as in run layout_02 (``make
eco-port-margin`` for the ECO). The launch outputs lose about 100 ps to the
longer wires from the east channel, and the event inputs are unchanged.

==================  ============  ===========  ============  ===========
Ports               Base, SPEF    ECO, SPEF    Base, est.    ECO, est.
==================  ============  ===========  ============  ===========
Event inputs        +211.0        +211.0       +181.4        +181.6
Launch outputs      +317.2        +219.5       +277.4        +147.7
``launch_ready``    +170.7        +124.1       +138.6        +87.0
==================  ============  ===========  ============  ===========

The sign-off's worst slacks by mode and corner are listed below. At SS they
equal those of the base to within 0.2 ps, because the worst path lies
inside the block. At TT the worst path now starts at ``launch_ready``
(+276.8 ps, base +286.3 ps), and at FF at an event input under the tighter
budget (+344.9 ps, base +366.8 ps).

=========  =======  ============  ===========
Mode       Corner   Setup (ps)    Hold (ps)
=========  =======  ============  ===========
func       SS       +61.2         +35.4
func       TT       +276.8        +20.1
func       FF       +344.9        +12.6
shift      SS       +621.4        +35.4
shift      TT       +719.9        +20.1
shift      FF       +773.1        +12.6
=========  =======  ============  ===========

The other figures of the run are listed below beside those of the base.

=======================  ==================  ==================
Figure                   Base (layout_02)    ECO
=======================  ==================  ==================
Cells, cell area         46,705, 7,498 um2   46,705, 7,498 um2
Wire                     632,122 um          640,306 um
Vias                     612,805             613,787
DRC                      0 judged            0 judged
Clock pin slew (TT)      43.5 ps             43.5 ps
Port register skew       17.5 ps             17.5 ps
Clock skew, latency      30.4 ps, 311 ps     30.4 ps, 311 ps
Power (TT, workload)     94.8 mW             94.8 mW
IR drop (worst net)      0.628 %             0.628 %
=======================  ==================  ==================

The frozen check compared the ECO's layout with the base's final DEF and
passed on logic, pins (146 launch pins excepted), outline and the clock
tree. Equivalence with the synthesized netlist of the frozen RTL and the
comparison with the RTL itself passed, the latter with 5 of 30,412 compare
points resting on random cycles, as for the base.

The project's own checks passed on the ECO's layout: the clock tree check
(59.0 ps at SS and 46.7 ps at TT on every pin of the tree, against 60 ps at
TT), the scan shift through all 16 chains with no errors, the four-state
reset check on the RTL and on the final netlist, and the Vt mix (SLVT
7.65 % of cells).

3. Checks of the Flow
=====================

A second build of the ECO from the same base gave the same DEF and netlist,
byte for byte. The pin script stopped, as it should, when the edge gap left
too few free tracks (79 for 146 pins) and when it was given a file that is
not a DEF.

4. Open Points
==============

The project's floorplan check still places the launch port on the east
edge, so it holds for the base only and was not run on the ECO's layout.
The launch outputs now keep +219.5 ps at SS against 590 ps, about 100 ps
less than from the east pins, which is the margin left for the top level's
wires beyond the pins.
