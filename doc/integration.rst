================================
Trigger Engine Integration Notes
================================

1. Design
=========

The trigger engine is a flat ASAP7 hard block of about 47,600 standard cells
and 24 SRAMs (8 ``fakeregfile_128x64`` and 16 ``fakeram_256x128``). Its top
module is ``trigger_engine``. It runs on a core clock of 850 MHz and a
register ring clock of 100 MHz, routes signals on M2 to M7, and takes its
supplies from straps on M7. Two vertical bands of M7 are left free for the
NIC top level's buses, and nothing of the block lies above M7. What is seen
at the ports is specified in the Trigger Engine Interface Specification.

Release 1.0 delivered two databases, and each later release adds two more,
listed below. Release 1.1 is a functional ECO of the walker hold on each
routed 1.0 database (section 10), release 1.2 adds spare cells to both 1.1
databases (section 11), and release 1.3 is a new implementation of the
release 1.2 RTL on the same floorplan (section 12). Every database passed
sign-off against the same limits. The NIC top takes the release 1.3
databases.

==============  ==========================================  ======================
Revision        Top level                                   Build folder
==============  ==========================================  ======================
Base            current top: launch port on the east edge,  ``build/trigger_engine``
                events 530 ps in, launch 470 ps out
ECO revision    revised top: launch port on the east half   ``build/trigger_engine_eco``
                of the south edge, events 645 ps in,
                launch 590 ps out
1.1 base        as the base, with the walker hold ECO       ``build/trigger_engine_walker``
1.1 ECO         as the ECO revision, with the walker hold   ``build/trigger_engine_eco_walker``
                ECO
1.2 base        as the 1.1 base, with spare cells           ``build/trigger_engine_spare``
1.2 ECO         as the 1.1 ECO, with spare cells            ``build/trigger_engine_eco_spare``
1.3 base        current top: the 1.2 RTL, new layout on     ``build/trigger_engine_put``
                the 1.2 floorplan, with spare cells
1.3 ECO         revised top: the port ECO on the 1.3 base   ``build/trigger_engine_eco_put``
==============  ==========================================  ======================

The ECO revision is the base's routed database with 146 cells moved
and the launch nets rerouted. Its clock tree, macros, power grid and every
other pin are those of the base.

2. Views
========

``make handoff`` writes the views of both revisions, each into the
``handoff/`` folder of its build folder, together with a ``README.txt`` that
lists them and their port budgets. ``make handoff KEPT=1`` writes the views of
kept copies of both layouts without building them again. The target fails
when a view is missing or empty. The views of each revision are listed below.

==============================  =============================================
File                            Content
==============================  =============================================
``trigger_engine.lef``          abstract: outline, signal and supply pins,
                                obstructions
``trigger_engine_SS.lib``       timing model at SS (0.63 V, 100 C)
``trigger_engine_TT.lib``       timing model at TT
``trigger_engine_FF.lib``       timing model at FF
``trigger_engine_SS.spef``      parasitics of the routed block for SS
``trigger_engine_TT.spef``      parasitics for TT
``trigger_engine_FF.spef``      parasitics for FF
``trigger_engine_func.sdc``     functional constraints as read on the block
                                (the ECO's with 645 ps event inputs and
                                590 ps launch outputs)
``trigger_engine_shift.sdc``    scan shift constraints as read on the block
``trigger_engine.v``            final netlist, without taps and fillers
``trigger_engine.gds``          final layout
``rtl/*.sv``                    the RTL that the level was synthesized from
``tb/trigger_engine_tb.sv``     the testbench that its sign-off ran
==============================  =============================================

The RTL and testbench are those named by the design file of the level's
sign-off configuration. The releases after 1.0 keep their RTL in the
repository as patches, applied at build time, so these copies give the top
level the RTL as built. ``README.txt`` lists the RTL files in compile order
and the testbench, each with its SHA-256, and the target also fails when
one of them is missing or differs from the file it was copied from.

Each timing model is written in a session that holds its corner alone, so
that no model takes another corner's clock-to-output, and from the
functional constraints without their port driver. The constraints are
written on the extracted layout at SS, so every port delay in them names the
register clock pin nearest the mean clock arrival as its reference pin. Each
Liberty view states in its header that its arcs through the SRAMs rest on
their typical-only view.

A view is rebuilt and checked as listed below.

==============================  =============================================
Step                            Command
==============================  =============================================
Both layouts to GDS             ``make gds eco-gds``
Views of both revisions         ``make handoff``
Sign-off of both revisions      ``make signoff`` (the whole sign-off run of
                                each and the project's own checks)
Pins of a revision's DEF        ``python3 scripts/pin_tables.py --def
                                FINAL.def``
==============================  =============================================

3. Outline and Pins
===================

.. The tables of sections 3 and 4 are written by scripts/pin_tables.py from
   the final DEF of each revision of run release_1_0.

The die is 317.088 um wide and 198.000 um tall, with the core 2.16 um inside
each edge. The pins are 0.192 um long and 0.024 um wide. The 527 signal
pins are listed below by edge and bus. First and last are the centres of
the lowest and the highest bit along the edge, in um from the south-west
corner of the die.

=======================  ====  =====  =====  =======  =======  ==============
Bus                      Bits  Edge   Layer  First    Last     Pitch
=======================  ====  =====  =====  =======  =======  ==============
``ring_clk``             1     west   M4     6.252    6.252    -
``ring_rst_n``           1     west   M4     6.828    6.828    -
``ring_in_valid``        1     west   M4     7.356    7.356    -
``ring_in_data[63:0]``   64    west   M4     7.884    41.868   0.528 to 0.576
``ring_out_valid``       1     west   M4     42.396   42.396   -
``ring_out_data[63:0]``  64    west   M4     42.972   76.908   0.528 to 0.576
``scan_en``              1     west   M4     77.484   77.484   -
``scan_in[15:0]``        16    west   M4     78.012   86.124   0.528 to 0.576
``scan_out[15:0]``       16    west   M4     86.652   94.716   0.528 to 0.576
``clk``                  1     west   M4     97.980   97.980   -
``rst_n``                1     west   M4     99.996   99.996   -
``cmd_valid``            1     west   M4     103.308  103.308  -
``cmd_ready``            1     west   M4     103.932  103.932  -
``cmd_data[143:0]``      144   west   M4     104.508  191.676  0.576 to 0.624
``tx_event_valid``       1     north  M5     115.116  115.116  -
``tx_event_ready``       1     north  M5     116.316  116.316  -
``tx_event_data[31:0]``  32    north  M5     117.468  153.948  1.152 to 1.200
``rx_event_valid``       1     north  M5     163.116  163.116  -
``rx_event_ready``       1     north  M5     164.316  164.316  -
``rx_event_data[31:0]``  32    north  M5     165.468  201.948  1.152 to 1.200
``launch_valid``         1     east   M4     6.300    6.300    -
``launch_ready``         1     east   M4     6.924    6.924    -
``launch_data[143:0]``   144   east   M4     7.500    94.716   0.576 to 0.624
=======================  ====  =====  =====  =======  =======  ==============

The south edge has no pin in the base. Its east half is kept free of macros
for the revised launch port. The ECO revision moves only the launch port, to
M5 on that half, as listed below. Every other pin of the ECO revision is
identical to the base's.

=======================  ====  =====  =====  =======  =======  ==============
Bus                      Bits  Edge   Layer  First    Last     Pitch
=======================  ====  =====  =====  =======  =======  ==============
``launch_valid``         1     south  M5     163.020  163.020  -
``launch_ready``         1     south  M5     163.932  163.932  -
``launch_data[143:0]``   144   south  M5     165.372  310.620  0.912 to 1.488
=======================  ====  =====  =====  =======  =======  ==============

4. Supplies and Reserved Bands
==============================

The supply pins are listed below, with the pitch of their straps within a run
in um. The straps stand in pairs, 0.256 um apart.

=======  =====  ======  =====  ================  ======
Net      Layer  Straps  Width  Span in y         Pitch
=======  =====  ======  =====  ================  ======
``VDD``  M7     20      0.544  2.151 to 195.759  11.072
``VSS``  M7     21      0.544  2.151 to 195.759  11.072
=======  =====  ======  =====  ================  ======

The M7 straps and the reserved bands are listed below from west to east, in um
from the west edge of the die.

=============  ==================  ==============
Region         Span in x           Content
=============  ==================  ==============
straps         4.384 to 38.944     4 VDD, 4 VSS
reserved band  39.800 to 92.648    no strap
straps         92.960 to 216.096   12 VDD, 12 VSS
reserved band  216.952 to 269.800  no strap
straps         270.112 to 314.944  4 VDD, 5 VSS
=============  ==================  ==============

The two reserved bands hold a third of the M7 tracks: each is 52.848 um wide,
or 825 M7 tracks at the 0.064 um pitch. The block has no wire, via or pin in
them, so the top level may use every M7 track inside them. The abstract
closes M1 to M6 over the whole die and M7 everywhere outside the two bands,
so the top level can cross the block on M7 inside the bands and on M8 and M9
anywhere. The signal pins lie inside the obstruction of their layer and are
reached from the die edge, as the pins of the kit's SRAM views are. The
supply straps and bands are the same in both revisions.

5. Clocks and Resets
====================

The clocks and resets are listed below. The two clocks are asynchronous to
each other. Both clocks must run while either reset is asserted, and a reset
shorter than its minimum length can leave the register ring's crossing
unsettled (Trigger Engine Interface Specification, section 3.2).

==============  =======================================  =====================
Port            Function                                 Requirement
==============  =======================================  =====================
``clk``         core clock                               1176.47 ps (850 MHz);
                                                         10 ns in scan shift
``ring_clk``    register ring clock                      10 ns (100 MHz)
``rst_n``       core reset, active low, asynchronous     low for at least 8
                                                         rising edges of
                                                         ``ring_clk``
``ring_rst_n``  ring reset, active low, asynchronous     low for at least 8
                                                         rising edges of
                                                         ``ring_clk``
``scan_en``     scan shift enable                        0 in functional mode
==============  =======================================  =====================

After ``rst_n`` rises, the block writes zero to every counter, and the
command and event ports become ready at most 140 edges of ``clk`` later. The
resets reach only the first stages of synchronizers, so they carry no port
budget. Their constraint is a delay of at most 1,000 ps from the pin, with
no hold check.

The clock latency at the ports and the skew of the port registers, from
sign-off's extracted timing, are listed below. The latency is the mean
arrival of the clock at the block's registers from an ideal edge at the
clock pin. The skew is the largest distance of a port register's clock
arrival from that mean.

======  ========================  ========================  ====================
Corner  ``clk`` latency (ps)      ``clk`` port skew (ps)    ``ring_clk`` latency
                                                            (ps)
======  ========================  ========================  ====================
SS      336.0                     20.7                      101.3
TT      249.7                     14.9                      75.6
FF      199.9                     13.1                      60.8
======  ========================  ========================  ====================

The ECO revision keeps the base's clock tree, and its figures are the same
to 0.1 ps.

6. Port Budgets and Slack
=========================

A budget is the external delay of a port, counted from the mean arrival of
its clock at the block's registers, with an early delay of 0. Every input is
taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with
5 fF. The budgets of the base and of the revised top level are listed below.

=================================================  ========  ==========  ===========
Ports                                              Clock     Base        Revised top
=================================================  ========  ==========  ===========
``cmd_valid``, ``cmd_data``                        clk       470 ps in   470 ps in
``cmd_ready``                                      clk       470 ps out  470 ps out
``tx_event_valid``, ``tx_event_data``,             clk       530 ps in   645 ps in
``rx_event_valid``, ``rx_event_data``
``tx_event_ready``, ``rx_event_ready``             clk       530 ps out  530 ps out
``launch_valid``, ``launch_data``                  clk       470 ps out  590 ps out
``launch_ready``                                   clk       470 ps in   470 ps in
``ring_in_valid``, ``ring_in_data``                ring_clk  4 ns in     4 ns in
``ring_out_valid``, ``ring_out_data``              ring_clk  4 ns out    4 ns out
``scan_en``, ``scan_in[14:0]``                     clk       530 ps in   530 ps in
``scan_out[14:0]``                                 clk       470 ps out  470 ps out
``scan_in[15]``, ``scan_out[15]``                  ring_clk  4 ns        4 ns
=================================================  ========  ==========  ===========

In scan shift every port has a budget of 4 ns on 10 ns clocks. The scan
ports carry their functional budgets only to keep them constrained, because
they are idle in that mode. The shift constraints time ``scan_en`` against
both clocks rather than holding it at 1, and it must reach every flop and
clock gate within one 10 ns cycle.

The worst setup slack that each group of ports leaves is listed below for
both revisions at SS. The group figures come from the flow's port margin step
on the routed layouts with estimated wires (run release_1_0), and the
worst output slack of each revision from sign-off's extracted timing.

=================================  ============  ============  ==============
Ports                              Base          Base at the   ECO revision
                                                 revised
                                                 budgets
=================================  ============  ============  ==============
Command inputs                     +230.9        +230.9        +203.6
``cmd_ready``                      +413.0        +413.0        +368.4
Event inputs                       +372.6        +257.6        +210.4
Event ready outputs                +471.8        +471.8        +438.8
Launch outputs                     +419.6        +299.6        +122.7
``launch_ready``                   +188.5        +188.5        +121.2
Ring inputs                        +5,460.2      +5,460.2      +5,452.1
Ring outputs                       +5,805.4      +5,805.4      +5,795.1
Worst output, extracted (SS)       +350.2        \-            +191.8
=================================  ============  ============  ==============

The ECO revision's figures with estimated wires read lower than its extracted
ones, because the estimate counts the rerouted launch nets by their placement
alone.

7. Power and IR Drop
====================

The power and drop figures of both revisions are listed below. Power is
that of the bench's workload at TT, with the sign-off allowance of 4 mW for
each 256x128 SRAM and 2 mW for each 128x64 SRAM included in the macro share.
The drop is static, at that power, with the M7 straps as the sources.

==============================  ================  ================
Figure                          Base              ECO revision
==============================  ================  ================
Total power (mW)                95.0              95.0
SRAMs (mW)                      87.3              87.3
Clock network (mW)              1.86              1.86
Leakage (mW)                    3.22              3.22
Worst drop, VDD                 0.61% (4.30 mV)   0.61% (4.30 mV)
Worst drop, VSS                 0.63% (4.38 mV)   0.63% (4.38 mV)
==============================  ================  ================

8. What the Views Leave Out
===========================

The views leave out the items below, which the top level must account for
itself.

* The kit has a typical view only for both SRAMs. Every model takes that view
  with a derate of 10%, so the models' internal figures, such as the minimum
  period, are estimates where they pass an SRAM.
* The models are written from the functional constraints without the port
  driver, because the model would count the clock port's driver into every
  arc. The top level times its own drivers. The two constraint files keep
  the driver as the block's assumption.
* The models leave out the exceptions of the clock crossings, which cover
  only paths inside the block.
* The SRAMs have no layout in the kit, so the GDS holds them as empty cells.
* ASAP7 has one set of extraction rules, so the three parasitic files hold
  the same values.
* The netlist has no supply connections.

9. Sources of the Figures
=========================

Every figure of this document comes from run release_1_0, as listed below.

====================================  =========================================
Figures                               Source
====================================  =========================================
Outline, pins, straps and bands       final DEF of each revision, read by
                                      ``scripts/pin_tables.py``
Port group slacks                     the port margin step on each routed
                                      layout, with estimated wires
Worst output slack, clock latency     sign-off's extracted timing of each
and skew, power and drop              revision
====================================  =========================================


10. Release 1.1
===============

Release 1.1 changes which cycles the walker reads trigger words in
(Trigger Engine Interface Specification, sections 4.3, 7.3 and 8): a
descriptor command holds only the reads of the trigger-word SRAM that it
addresses. At the ports this moves only the cycle in which a chained put
leaves on ``launch_data`` after its completing event, which is now at most 8
cycles also while ``WRITE_LINK`` commands and forced descriptor writes reach
other SRAMs. Commands, events, puts and registers keep their formats and
rules otherwise.

The ECO is made on each routed 1.0 database with pins, pin order, outline,
macros, power grid and clock tree kept, which the sign-off command's frozen
check confirms. The pins, port budgets, supplies, bands and clock figures of
sections 3 to 6 therefore hold for the 1.1 databases as for their 1.0
revisions. ``make handoff`` writes the 1.1 views to the ``handoff/`` folders
of ``build/trigger_engine_walker`` and ``build/trigger_engine_eco_walker``.
The changed logic lies between registers and SRAM pins, so no port's timing
arc changes in kind, and the port slacks of section 6 were not measured again
on the 1.1 databases with estimated wires. The sign-off runs of release 1.1
met every port budget on extracted wires (run release_1_1).

11. Release 1.2
===============

Release 1.2 adds spare cells to both routed 1.1 databases (Trigger Engine
Specification, section 10). Each spare takes the place of filler cells, and
only the spares' tie nets are new wiring, on M2 to M4. No pin, cell, wire,
macro, strap or tree buffer of 1.1 moves, which the sign-off command's frozen
check confirms (pins, pin order, outline, clock tree and placement). The
pins, budgets, supplies, bands and clock figures of the 1.1 databases
therefore hold for the 1.2 databases, and nothing changes at the ports. The
spare cells add 0.002 mW of leakage at TT and no switching power, because
their inputs are tied (development sign-off runs of both spare levels).

The put-field hold of release 1.2 (Trigger Engine Interface Specification,
section 7.3) is specified, and the RTL patch, bench and model hold it, but
it is not in the 1.2 databases, because its metal-only ECO needs more
spares near the fire picker than the plan placed there, and the base-layer
ECO of release 1.3 did not close with placement frozen (``signoff/pending``).
A forced ``WRITE_PUT`` therefore still pauses every pick for one cycle in
the 1.2 databases, as in 1.1. Release 1.3 delivers the hold (section 12).
``make handoff`` writes the 1.2 views to the ``handoff/`` folders of
``build/trigger_engine_spare`` and ``build/trigger_engine_eco_spare``.

12. Release 1.3
===============

Release 1.3 puts the put-field hold of release 1.2 into the layouts: a
forced ``WRITE_PUT`` holds only the picks of its own put-field SRAM, so a
put of another put-field SRAM leaves at most 8 cycles after its completing
event, and a put of the written SRAM at most one cycle later for each
forced write to it during its wait (Trigger Engine Interface Specification,
sections 7.3 and 8). Commands, events, puts and registers keep their
formats and rules otherwise.

The NIC top takes the two release 1.3 databases, ``trigger_engine_put`` for
the current top and ``trigger_engine_eco_put`` for the revised top. The
base is a new implementation of the 1.2 RTL on the 1.2 floorplan. Its
outline, pins, pin order, macros, power grid and M7 reserved bands are those
of the 1.2 base, which the sign-off command's frozen check (pins, pin order,
outline) and the project's floorplan comparison confirm, and its port
budgets are unchanged. The revised top is made from it by the port ECO of
release 1.0, so its launch pins stand where the 1.2 revised top has them,
with the revised budgets. Placement, clock tree and wiring are new in
both, so the clock latency, port slacks and power of the earlier sections
do not carry over: the top must read the new timing, parasitic and abstract
views, which ``make handoff`` writes to the ``handoff/`` folders of
``build/trigger_engine_put`` and ``build/trigger_engine_eco_put``. The
figures that the top reads differently are listed below, from sign-off's
extracted timing and power of the release run of run release_1_3. Both
levels have the same tree, and their figures agree to 0.1 ps and 0.02 mW.

================================  ==============  ==============
Figure                            1.0 base        1.3 base
================================  ==============  ==============
``clk`` latency, SS (ps)          336.0           362.2
``clk`` latency, TT (ps)          249.7           269.0
``clk`` latency, FF (ps)          199.9           215.2
``ring_clk`` latency, TT (ps)     75.6            75.2
Port skew at SS (ps)              20.7            18.1
Total power, workload at TT (mW)  95.0            94.9
Leakage at TT (mW)                3.22            3.22
Worst static drop                 0.63%           0.63%
================================  ==============  ==============

The clock reaches the 1.3 registers about 26 ps later at SS than the 1.0
registers, so a top balanced to the earlier views must be balanced again.

13. Release 1.4
===============

Release 1.4 gives the walker a second read, so that a forced ``ARM`` delays
no walk of another trigger-word SRAM, and a completion event reaches its
chained put within 8 cycles whenever its walk and put meet no bank conflict
(Trigger Engine Interface Specification, sections 4.3, 7.3 and 8). Commands,
events, puts and registers keep their formats. Only the cycles in which a
walk is read, and in which an ``ARM`` is taken, change.

The NIC top takes the two release 1.4 databases, ``trigger_engine_arm`` for
the current top and ``trigger_engine_eco_arm`` for the revised top. The base
is a new implementation of the 1.4 RTL on the committed floorplan, so its
outline, pins, pin order, macros, power grid and M7 reserved bands are those
of the 1.3 base (frozen check and floorplan comparison), and its port
budgets are unchanged. The revised top is the port ECO of release 1.0 on it,
with the revised budgets. Placement, clock tree and wiring are new in both,
so the top must read the new timing, parasitic and abstract views again,
which ``make handoff`` writes to the ``handoff/`` folders of
``build/trigger_engine_arm`` and ``build/trigger_engine_eco_arm``, with the
1.4 RTL and testbench beside the netlist. The figures that the top reads
differently are listed below, from the development sign-off runs of run
arm_layout. Both levels have the same tree.

================================  ==============  ==============
Figure                            1.3 base        1.4 base
================================  ==============  ==============
``clk`` latency, SS (ps)          362.2           344.2
``clk`` latency, TT (ps)          269.0           255.2
``clk`` latency, FF (ps)          215.2           203.7
``ring_clk`` latency, TT (ps)     75.2            58.5
Port skew at SS (ps)              18.1            22.1
Total power, workload at TT (mW)  94.9            95.2
Leakage at TT (mW)                3.22            3.26
Worst static drop                 0.63%           0.62%
================================  ==============  ==============

The clock reaches the 1.4 registers about 18 ps earlier at SS than the 1.3
registers, so a top balanced to the 1.3 views must be balanced again.


14. Release 1.5: the 1 GHz Grade
================================

Release 1.5 adds ``trigger_engine_fast``, the 1.4 function with the core
clock at 1.000 ns, for the NIC's faster speed bin. It is cycle for cycle the
1.4 design, so commands, events, puts, registers and every bound in cycles
are those of release 1.4 (Trigger Engine Interface Specification). It takes
the revised top's slot: outline, pins, pin order, M7 reserved bands, power
grid and macro places are those of ``trigger_engine_eco_arm`` (frozen check
and floorplan comparison). The ring clock and scan shift keep their 10 ns.

The core ports keep the revised top's fractions of the period, rounded up
to 5 ps, as listed below. All count from the mean clock arrival at the
registers, with the same port driver and load as before.

==========================  ==============  ==============
Port budget                 Revised top     1 GHz grade
==========================  ==============  ==============
Core clock period           1176.47 ps      1000 ps
``cmd_*`` in and out        470 ps          400 ps
Event data in               645 ps          550 ps
Event ready out             530 ps          455 ps
Launch data out             590 ps          505 ps
``launch_ready`` in         470 ps          400 ps
==========================  ==============  ==============

Placement, clock tree and wiring are new, so the top reads the grade's own
views, which ``make handoff`` (``make fast-handoff`` alone) writes to
``build/trigger_engine_fast/handoff``: GDS, LEF, a timing model and
parasitics for SS, TT and FF, each corner written in a session of its own,
the netlist, the constraints of both modes at the grade's period and
budgets, and the RTL and testbench as built. The notes beside them check
the period and every core budget in the written constraints. The figures
that the top reads differently are listed below, from the grade's
development sign-off (run fast_layout) and the 1.4 revised top's (run
arm_layout).

================================  ==============  ==============
Figure                            1.4 revised     1 GHz grade
================================  ==============  ==============
``clk`` latency, SS (ps)          344.2           382.0
``clk`` latency, TT (ps)          255.2           283.7
``clk`` latency, FF (ps)          203.7           226.9
``ring_clk`` latency, TT (ps)     58.5            60.4
Port skew at SS (ps)              22.1            20.4
Total power, workload at TT (mW)  95.3            112.4
SRAM power in it (mW)             87.3            102.2
Leakage at TT (mW)                3.26            3.38
Worst static drop                 0.62%           0.73%
================================  ==============  ==============

Power is the bench's workload on the final netlist with its extracted
parasitics, at the grade's period, with the SRAMs' sign-off power scaled
to 1 GHz. The clock reaches the grade's registers about 38 ps later at SS
than the 1.4 registers, because its tree is held to 20 ps of skew, so a top
balanced to the 1.4 views must be balanced again.

15. Release 1.6: the Compact Derivative
=======================================

Release 1.6 adds ``trigger_engine_compact`` for the NIC's next floorplan:
the 1.4 revised top, cycle for cycle, at 850 MHz, in a slot of 272.160 x
198.000 um (53,888 um²) instead of 317.088 x 198.000 um. Commands, events,
puts, registers and every bound in cycles are those of release 1.4
(Trigger Engine Interface Specification), and the ring clock and scan shift
keep their 10 ns.

The pins keep the revised top's edges, layers and order, as listed below
(frozen pin order against ``trigger_engine_eco_arm``, and the floorplan
comparison of the west places). The west pins stand at the revised top's
places exactly. The north and south pins move with the narrower die.

==========================  ======  =====  ==================================
Port group                  Edge    Layer  Places
==========================  ======  =====  ==================================
Command, clock, reset,      west    M4     as in the revised top
register ring, scan
``tx_event_*``              north   M5     x 92.652 to 131.484 um
``rx_event_*``              north   M5     x 140.652 to 179.484 um
``launch_*``                south   M5     x 140.508 to 265.740 um
==========================  ======  =====  ==================================

The core ports keep the revised top's budgets, and the scan ports in
functional mode take the event and launch budgets, as the locked limits'
catch-all gives them.

==========================  ==============  ==============
Port budget                 Revised top     Compact
==========================  ==============  ==============
Core clock period           1176.47 ps      1176.47 ps
``cmd_*`` in and out        470 ps          470 ps
Event data in               645 ps          645 ps
Event ready out             530 ps          530 ps
Launch data out             590 ps          590 ps
``launch_ready`` in         470 ps          470 ps
Scan ports, functional      530 ps in,      645 ps in,
mode                        470 ps out      590 ps out
==========================  ==============  ==============

The macros, the M7 reserved bands (29.304 to 74.664 um and 196.856 to
242.216 um, over the two SRAM columns), the power grid and everything inside
are new (Trigger Engine Specification, section 12), so the top reads the
level's own views, which ``make handoff`` (``make compact-handoff`` alone)
writes to ``build/trigger_engine_compact/handoff``, each corner's timing
model in a session of its own. ``make compact-views`` reads the LEF and
the SS model back in a one-instance top and compares the port timing with
the flat block and the sign-off (run compact_layout). The figures that the
top reads differently are listed below, from the level's development
sign-off (run compact_layout) and the revised top's (run arm_layout).

================================  ==============  ==============
Figure                            1.4 revised     Compact
================================  ==============  ==============
``clk`` latency, SS (ps)          344.2           348.1
``clk`` latency, TT (ps)          255.2           257.9
``clk`` latency, FF (ps)          203.7           205.7
``ring_clk`` latency, TT (ps)     58.5            79.3
Port skew at SS (ps)              22.1            17.9
Total power, workload at TT (mW)  95.3            95.4
SRAM power in it (mW)             87.3            87.3
Leakage at TT (mW)                3.26            3.25
Worst static drop                 0.62%           0.97%
================================  ==============  ==============

The M6 straps stand 10.8 um apart instead of 5.4 um, which raises the
static drop to 0.97% against the limit of 3%. The M7 straps, which are the
block's supply pins, run between the bands at 11.968 um.

16. Release 1.7: the Repaired RTL
=================================

Release 1.7 lays out again the four levels that carry the 1.4 RTL, with the
repair of three faults at the ports (Trigger Engine Specification, section
13). Commands, events, puts and registers keep their formats, and the rules
that changed are those of probes and of a ``DISARM`` at the pick edge
(Trigger Engine Interface Specification, sections 7.2, 7.5, 8 and 10).
Outlines, pins, pin order, reserved bands, supplies and port budgets are
those of release 1.6. Placement, clock trees and wiring are new, so the NIC
top must read each level's new timing and abstract views (``make
handoff``). The figures that change are listed below, from the record and
release-bar runs of release 1.7, which gave the same figures (run
release_1_7).

======================  ===========  ===========  ===========  ===========
Figure                  Base         Revised top  1 GHz grade  Compact
======================  ===========  ===========  ===========  ===========
Setup at SS             +44.48 ps    +44.48 ps    +20.74 ps    +62.27 ps
Power, workload at TT   95.9 mW      96.0 mW      113.1 mW     96.0 mW
Port skew               21.6 ps      21.6 ps      17.9 ps      26.1 ps
Clock-pin slew at TT    46.0 ps      46.0 ps      25.5 ps      31.9 ps
Cells                   66,961       66,983       78,028       71,173
======================  ===========  ===========  ===========  ===========

Each level's own checks write its views and read the LEF and the SS model
back in a one-instance top (``make arm-base-views``, ``arm-eco-views``,
``fast-views``, ``compact-views``). On the release-bar run's layouts every
port group of the model comes within 3.9 ps of the flat block at the base,
the revised top and the grade, and within 9.3 ps at the derivative,
against a tolerance of 10 ps (run release_1_7). The model carries no
reconvergence credit, so it is pessimistic by up to 36 ps on an output
whose register shares the tree with the register from which the budgets
count.
