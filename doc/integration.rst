================================
Trigger Engine Integration Notes
================================

1. Design
=========

The trigger engine is a flat ASAP7 hard block of about 46,700 standard cells
and 24 SRAMs (8 ``fakeregfile_128x64`` and 16 ``fakeram_256x128``). Its top
module is ``trigger_engine``. It runs on a core clock of 850 MHz and a
register ring clock of 100 MHz, routes signals on M2 to M7, and takes its
supplies from straps on M7. Two vertical bands of M7 are left free for the
NIC top level's buses, and nothing of the block lies above M7. What is seen
at the ports is specified in the Trigger Engine Interface Specification.

The base layout is the one of run ``layout_02``, which passed sign-off. The
revised top level moves the launch port and tightens two budgets, and gets
its own layout by ECO (section 6).

2. Views
========

``make handoff`` writes the views of a layout into ``handoff/`` of the build
folder (``build/trigger_engine/handoff/`` by default). A folder that holds
only the final DEF, netlist and GDS of a kept layout is taken as it is, so
``make handoff BUILD=FOLDER`` writes the views of such a copy without
building it again. The target fails when a view is missing or empty. The
views are listed below.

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
``trigger_engine_shift.sdc``    scan shift constraints as read on the block
``trigger_engine.v``            final netlist, without taps and fillers
``trigger_engine.gds``          final layout
==============================  =============================================

Each timing model is written in a session that holds its corner alone, so
that no model takes another corner's clock-to-output. The constraints are
written on the extracted layout at SS, so every port delay in them names the
register clock pin nearest the mean clock arrival as its reference pin.

3. Outline and Pins
===================

The die is 316.656 um wide and 197.856 um tall, with the core 2.16 um inside
each edge. The 527 signal pins are 0.192 um long and 0.024 um wide, on M4 on
the west and east edges and on M5 on the north edge. Bus bits rise from south
to north on the west and east edges and from west to east on the north edge.
The pins are listed below by edge, with the span of their centres along the
edge, measured from the south-west corner of the die.

================================================  ======  =====  ==============
Ports                                             Edge    Layer  Span (um)
================================================  ======  =====  ==============
``cmd_valid``, ``cmd_ready``, ``cmd_data``        west    M4     103.2 to 191.5
``clk``, ``rst_n``                                west    M4     97.9 to 99.9
``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,  west    M4     6.3 to 76.9
``ring_in_data``, ``ring_out_valid``,
``ring_out_data``
``scan_en``, ``scan_in``, ``scan_out``            west    M4     77.4 to 94.7
``launch_valid``, ``launch_ready``,               east    M4     6.3 to 94.6
``launch_data``
``tx_event_valid``, ``tx_event_ready``,           north   M5     114.9 to 153.8
``tx_event_data``
``rx_event_valid``, ``rx_event_ready``,           north   M5     162.9 to 201.8
``rx_event_data``
================================================  ======  =====  ==============

The south edge has no pin in the base. Its east half is kept free of macros
for the revised launch port, which the ECO places there on M5, from 162.8 to
309.7 um along the edge (run eco_01).

4. Supplies and Reserved Bands
==============================

``VDD`` and ``VSS`` are the block's supply pins. Each is 20 straps on M7,
0.544 um wide and running from 2.151 um to 195.489 um, set in pairs with
0.256 um between the ``VSS`` and the ``VDD`` strap of a pair and 11.072 um
from one pair to the next. The top level connects to them from M8. The
straps stand in three runs between the reserved bands, as listed below.

=========  ==================  =====
Run        Span (um)           Pairs
=========  ==================  =====
West       4.384 to 38.944     4
Centre     92.960 to 216.096   12
East       270.112 to 304.672  4
=========  ==================  =====

The two reserved bands are listed below. Each is a sixth of the die wide and
runs over the full height, so together they hold a third of the M7 tracks.
The block has no wire, via or pin in them. The west band lies over the
trigger-word SRAMs and the east band over the put-field SRAMs.

=========  =================
Band       Span (um)
=========  =================
West       39.836 to 92.612
East       216.988 to 269.764
=========  =================

The abstract closes M1 to M6 over the whole die and M7 everywhere outside the
two bands, so the top level can cross the block on M7 inside the bands and on
M8 and M9 anywhere. The signal pins lie inside the obstruction of their
layer and are reached from the die edge, as the pins of the kit's SRAM views
are.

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

6. Port Budgets
===============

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

The revised top level also moves ``launch_valid``, ``launch_ready`` and
``launch_data`` to the east half of the south edge. The north and west pins
stay where they are. Those pins are placed by the ECO and are given in
section 3. Before the ECO, the base layout was timed against the revised
budgets from its east pins. The worst setup slacks, with routed cells and
estimated wires at SS, are listed below.

================================  ============  ===========
Ports                             Budget        Slack (ps)
================================  ============  ===========
Event inputs                      645 ps in     +181.4
Launch outputs                    590 ps out    +277.4
``launch_ready``                  470 ps in     +138.6
================================  ============  ===========

After the ECO, on the ECO layout's extracted wires at SS (run eco_01), the
event inputs keep +211.0 ps, the launch outputs +219.5 ps and
``launch_ready`` +124.1 ps.

7. Timing Models
================

Each model is one cell, ``trigger_engine``, in a library named after its
corner. Port arcs start or end at registers, because every input except
``launch_ready`` goes straight into a register and every output is driven by
one. The clock tree delays of the models, the least and the greatest over the
registers, are listed below for an ideal edge at the clock pin and with the
derates of the constraints. The top level's clock tree must allow for them.

======  ==================  ==================
Corner  ``clk`` (ps)        ``ring_clk`` (ps)
======  ==================  ==================
SS      277.3 to 324.1      89.8 to 96.9
TT      210.4 to 242.1      67.6 to 73.1
FF      170.5 to 198.1      54.9 to 59.5
======  ==================  ==================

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

Every figure of this document comes from the layout of run ``layout_02``, as
listed below.

====================================  =========================================
Figures                               Source
====================================  =========================================
Outline, pins, straps and bands       final DEF of run ``layout_02``
Budget slacks of the revised top      port margin run on the routed layout of
                                      ``layout_02``, with estimated wires
Clock tree delays                     the timing models that ``make handoff``
                                      wrote from the ``layout_02`` layout
Cell count, sign-off                  run ``layout_02``
====================================  =========================================
