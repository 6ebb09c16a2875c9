======================================
Run layout_02: Sign-off of the Base
======================================

1. Run
======

The revised RTL (the ARM wait bound and the full disarm of the specification)
went through the whole flow with the fixes of run layout_01: the tree's cells
at most 60 um apart, a buffer at every port and the scan port buffers kept
by the chain regrouping. From synthesis to GDS the flow took about six
minutes on 8 threads, of which the tree stage took 40 s, global routing
25 s, detailed routing with repair 45 s and fill with the final checks 15 s.
The whole sign-off command then ran once (42 minutes) and gave SIGNOFF PASS,
with the figures recorded in ``runs/signoff.csv``.

2. Figures
==========

The flow's own figures by stage are listed below, as in run layout_01.

==============  =========  ========  =========  ========  ==========  ======  ===========
Stage           WNS (ps)   TNS (ps)  Hold (ps)  Overflow  Violations  Cells   Utilization
==============  =========  ========  =========  ========  ==========  ======  ===========
6_placed        +49.4      0         +25.3      \-        \-          43,431  0.533
7_cts           +14.1      0         +10.1      \-        \-          45,712  0.537
8_groute        +30.8      0         +10.2      7         \-          46,489  0.539
9_route         +45.5      0         +12.7      \-        0           46,705  0.539
10_final        +45.5      0         +12.7      \-        0           46,705  0.539
==============  =========  ========  =========  ========  ==========  ======  ===========

Sign-off's worst slacks by mode and corner are listed below. The SRAM paths
rest on the SRAMs' typical view, so their share of these figures is an
estimate.

=========  =======  ============  ===========
Mode       Corner   Setup (ps)    Hold (ps)
=========  =======  ============  ===========
func       SS       +61.2         +35.4
func       TT       +286.3        +20.1
func       FF       +366.8        +12.6
shift      SS       +621.3        +35.4
shift      TT       +720.4        +20.1
shift      FF       +773.2        +12.6
=========  =======  ============  ===========

The worst setup path runs from the update bus register
``u_update_bus.bus0_value[1]`` to an entry's ``armed`` flag, the threshold
compare of run base_01. The worst hold at FF is a scan path into the request
synchronizer's first stage. The other figures of the run are listed below.

=======================  ==============================================
Figure                   Value
=======================  ==============================================
Die, core                62,652 um2, 60,381 um2
Cells, cell area         46,705, 7,498 um2
Utilization              53.9 %
Wire, vias               632,122 um, 612,805
Router violations        0
DRC                      0 judged, 85,598 markers of stock rules
Clock pin slew (TT)      43.5 ps at most, limit 60 ps
Port register skew       17.5 ps at SS, limit 58.8 ps
Clock skew, latency      30.4 ps, 311 ps
Power (TT, workload)     94.8 mW, of which 87.3 mW in the SRAMs
IR drop                  VDD 0.608 % (4.26 mV), VSS 0.628 % (4.39 mV)
=======================  ==============================================

The project's own checks passed on the same layout: the clock tree check
(59.0 ps at SS and 46.7 ps at TT on every pin of the tree, against 60 ps at
TT), the scan shift through all 16 chains (583 flops in chains 0 to 13, 574
in chain 14 and 189 in chain 15 on ``ring_clk``, no errors), the four-state
reset check on the RTL and on the final netlist, and the Vt mix (SLVT 7.65 %
of cells). On the routed layout with estimated wires, the ECO budgets leave
+181.4 ps on the event inputs at 645 ps, +277.4 ps on the launch outputs at
590 ps from the east pins, and +138.6 ps on ``launch_ready``.

3. Open Points
==============

The global route leaves five to seven gcell edges one track over the
reserved capacity, at the pin edge of the second west SRAM pair and beside
two counter banks, with free tracks. The detailed router closes them with no
violation, but the aim of a global route without overflow is missed. A
smaller M6 reserve moved the overflow to M3 in the same channel, and more
rounds of the global router left it as it was. The cause is the trigger-word
read mux, which draws the read data of the first pair across the second on
M6, so the remedy lies in the floorplan or in where that mux stands.

Hold is met at FF by 12.6 ps, with a repair margin of 10 ps in the flow.
The setup slack at SS moves by up to 50 ps between layouts of the same
settings, because the threshold compares lie close to the clock.

``make signoff`` then ran once in the default build folder, from the same
layout (the DEF was identical). The command gave SIGNOFF PASS with its
figures within the recorded ones, and the project's checks passed, in 46
minutes together.

4. Checks of the Flow
=====================

The detailed routing stage stopped, as it should, on global routes with 11,
3 and 5 gcell edges over while the limit stood lower. The GDS merge failed,
as it should, when the SLVT cell layouts were left out: it named 72 cells
with no layout and wrote no file.
