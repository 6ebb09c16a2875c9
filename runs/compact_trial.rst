=============================================================================
Run compact_trial: the 1.4 RTL in the Compact Slot through Global Route
=============================================================================

1. Run
======

The 1.4 RTL was synthesized with the unchanged script at the revised top's
budgets (46,981 cells, 11.66% SLVT) and taken through the flow stages of
1.4 to global route in the floorplan of the Trigger Engine Specification,
section 12, with the settings of eco/compact.mk (router reserve 15%, tree
aim 50 ps at the registers at SS, 40 um between tree cells, 25 um sink
clusters, hold repair keeping 40 ps of setup slack). ``make compact-groute``
was run in two attempts, which differ in one floorplan setting. Attempt 1
is the floorplan as reviewed (south strip 10 um, channel between the SRAM
rows 11.7 um, build folder ``build/compact_try1``); attempt 2 is the
committed floorplan (south strip 6 um, channel 15.6 um). The scripts were
those of commit 67b4aa2, whose eco/compact.mk holds attempt 2.

The worst path of each class was timed at the slow corner on the
placement estimate with ideal clocks (``make compact-paths``, with
``COMPACT_PATHS_FLOW=build/compact_try1`` for attempt 1), beside the 1.4
revised top's routed layout timed on its own extracted wires at its
budgets. The congestion picture is ``make compact-congestion``.

2. Global Route
===============

Attempt 1 left one gcell edge one track over capacity after the repair on
global routes, at (99.2, 102.0) um, the east end of the channel between the
west SRAM rows where it opens into the centre. The report lists 18 nets
there: outputs of the word select's OR stages placed in that channel at x 37
to 76 um running east to the walker and table, two table registers placed
in the channel's mouth, scan enable buffers and the clock trunk from the
west pin into the centre::

   violation type: Horizontal congestion
       comment: capacity:19 usage:20 congestion:1
       bbox = (99.1800, 102.0300) - (99.7500, 102.6000) on Layer -

The channel's height is set by the south strip, because the upper SRAM row
stands under the top of the core. Attempt 2 gives the channel the 4 um that
the south strip did not need (the launch registers stand in the east
column's pair channels and what is left of the strip), so it keeps 647
tracks instead of 457 (section 12.3). Its global route left no edge over,
before or after the repair.

=================================  ==============  ==============  ==============
Figure                             Attempt 1       Attempt 2       1.4 base
=================================  ==============  ==============  ==============
Row channel                        11.7 um         15.6 um         11.7 um
Router reserve                     15%             15%             25%
Edges over after the first route   1               0               3
Edges over after repair            1               0               3
Tightest area (router)             (71.8, 110.6),  (73.0, 109.4),  (85.5, 93.5),
                                   109%            113%            106%
Gcells at 100% or more (picture)   229             193             5,608
Wirelength at global route         860,918 um      845,329 um      872,105 um
Setup at global route, SS          +27.2 ps        +38.8 ps        +24.6 ps
=================================  ==============  ==============  ==============

The router's tightest area in both attempts is the inner pair channel of the
west column where it meets the channel between the rows, under the M7 band.
No pair channel has an edge over, which is the case that finding F2 of the
floorplan review asked to read (Trigger Engine Design Review, section 10).
The picture counts, for each gcell, the guides that run along each layer
against that layer's tracks less the macros' obstructions, the M7 bands,
the straps and the router's reserve, and is an estimate beside the router's
own figures. The 1.4 base's figure is taken with its own reserve of 25%.

.. image:: ../doc/trigger_engine_compact_congestion.png
   :width: 640

The picture is attempt 2's placement after global route, with the macros
in grey, the cells in blue, the M7 bands hatched and the gcells at 80%,
90% and 100% or more of their tracks in yellow, orange and red.

3. Paths
========

Slack is in ps at SS and depth counts the cells between the startpoint and
the endpoint.

==================================  ================  ================  =================
Class                               Attempt 1,        Attempt 2,        1.4 revised top,
                                    placed            placed            routed
==================================  ================  ================  =================
Accumulate                          +74.6 (34)        +123.6 (34)       +50.5 (42)
Update bus to fired flag            +50.7 (31)        +102.2 (33)       +73.5 (41)
Fire pick to trigger-word SRAM      +121.6 (27)       +177.6 (22)       +203.9 (39)
Fire pick to put-field SRAM         +141.9 (20)       +196.2 (20)       +234.4 (36)
Into the queue stage                +168.4 (24)       +207.1 (30)       +167.8 (43)
Out of the queue stage              +72.5 (28)        +147.5 (30)       +101.7 (44)
Walker registers to the table       +72.5 (28)        +131.8 (38)       +101.7 (44)
Trigger word to the table           +76.0 (30)        +103.8 (30)       +87.7 (43)
Launch mux to ``launch_data``       +234.7 (5)        +303.7 (3)        +164.7 (13)
``launch_ready`` in                 +180.6 (11)       +271.0 (8)        +109.9 (11)
Event intake                        +323.6 (3)        +289.6 (3)        +211.5 (5)
Event ready out                     +478.4 (3)        +461.3 (3)        +424.4 (12)
Command port                        +148.1 (9)        +206.2 (10)       +155.4 (13)
Worst of the design                 +47.1 (31)        +96.0 (31)        +50.5 (42)
==================================  ================  ================  =================

Every class meets 1.176 ns on both placements. Attempt 2's placement is
better in every core class, because the wider row channel takes cells of
the word select and the walker that attempt 1 packed into the centre's
west edge. The revised top's column is routed with its tree and repair, so
it is not a like-for-like comparison with a placement; the routed
derivative is compared with it in run compact_layout. The flow's own
figures at placement were +50.2 ps (attempt 1) and +94.4 ps (attempt 2),
against +48.7 ps for the 1.4 base.

4. Not Done
===========

Attempt 2 was the only change made after attempt 1, and it removed the
overflow, so no further attempt was run. The reviewer's proposal to cap
the cell density in the pair channels was not tried, because no pair
channel overflowed.
