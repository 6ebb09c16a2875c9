========================================================================
Run put_layout: the 1.2 RTL as a New Implementation on the 1.2 Floorplan
========================================================================

1. Runs
=======

Release 1.3 takes the 1.2 RTL through the base's whole flow instead of
patching the 1.2 databases. The development build ran ``make put-flow``
(synthesis to the final database, about two minutes on 8 threads), the 1.2
spare stage on its result (``make put-base``), and the port ECO stage of
release 1.0 on the routed base (``make put-eco``). Each level was then
signed off once in a development run with the committed configurations,
and the project's own checks ran on both layouts.

The flow's settings are the base's, with one input changed: the floorplan
is drawn from the area of the 1.0 netlist, which drew the floorplan that
releases 1.1 and 1.2 kept (``GEOMETRY_NETLIST``). Drawn from the 1.2
netlist's own area, as run put_read_path did, the die came out 0.096 um
taller, and the upper macro rows and most west and north pins moved with
it. With the 1.0 netlist the
geometry file is byte for byte the base's.

2. Attempts
===========

The first port ECO on the new base passed every check but ``grid``:
136,762 supply pins of the ECO's new fill were on no net. The spare stage
reads its final database from DEF, which keeps the supply connections of
every cell but not the power grid's connection rules, so the ECO's
``global_connect`` joined nothing. The ECO now starts from a copy of the
base database with the rules added (``eco/supply_rules.tcl``, which found
0 open supply pins before and after), and the rerun passed ``grid``.

The first call of the ECO's rule from ``eco/put.mk`` called itself without
end, because the sub-make saw the same rule for its own target. Both
sub-make rules are now left out of the sub-make that they call.

3. Figures
==========

The figures of the development sign-off runs are listed below, beside the
1.2 levels (run release_1_2) and the scratch build of run put_patch, section
5 (put_fresh).

==============================  ==============  ==============  ==============  ==============
Figure                          1.3 base        1.3 ECO         1.2 base, ECO   put_fresh
==============================  ==============  ==============  ==============  ==============
Setup at SS                     +33.49 ps       +33.49 ps       +16.1, +21.4    +72.1 ps
Hold at SS, FF                  +33.51, +12.94  +33.51, +12.94  +35.2, +13.0    \-, +12.5
Static IR drop                  0.63%           0.63%           0.63%           0.63%
Clock-pin slew, TT              41.1 ps         41.1 ps         43.4, 43.9 ps   \-
SLVT share (own check)          7.92%           7.92%           11.38, 11.54%   \-
Cells (spare cells)             48,286 (1,373)  48,286 (1,373)  50,258 (1,358)  46,759 (none)
DRC violations                  0               0               0               0
Global route overflow           4 edges         \-              3 edges         \-
==============================  ==============  ==============  ==============  ==============

Setup on the new base is 17.4 ps better than on the 1.2 base and 38.6 ps
worse than the scratch build, whose die was 0.096 um taller and had no
spares.

The frozen check of the base compares pins, pin order and outline with the
1.2 base, and passed. It also counts what changed against the 1.2 base:
5,645 cells added, 7,618 removed, 42,482 moved, 28,853 resized and 54,571
nets rerouted, which is a new implementation. The project's floorplan
comparison (``scripts/compare_floorplan.py``) found outline, the 24 macros'
origins and orientations, all 529 pins with their layers, shapes and order,
the two M7 reserved bands and the 111,960 shapes of the power grid equal to
the 1.2 base, and those of the revised top equal to the 1.2 revised top.
It failed on each of five faults planted in the new base's own DEF, as
listed below.

================  ==========================================================
Fault             Comparison's report
================  ==========================================================
Macro flipped     ``macro u_descriptor_store.g_ram\[0\].u_put_ram.u_macro:
                  ('fakeram_256x128', 199584, 14160, 'N') against (...,
                  'FN')``
Pins swapped      ``pin order on the north edge differs from pin 2``, for
                  ``tx_event_data[0]`` and ``[1]`` trading places
Band narrowed     ``reserved bands [... ( 44120 0 ) ...] against [...
                  ( 39800 0 ) ...]``, the west band 4.32 um narrower
Stripe shifted    ``power grid of VDD: 1 shapes only in the layout and 1
                  only in the reference, on M6``
Die taller        ``outline ( 0 0 ) ( 317088 198270 ) against ( 0 0 )
                  ( 317088 198000 )``
================  ==========================================================

4. Worst Setup Paths
====================

The worst setup path of the new base at SS runs from the update bus's value
register (``u_update_bus.bus0_value[2]``) to the fired flag of entry 16,
through the entry's 48-bit compare of the bus value with its threshold, a
chain of 20 ``OA222`` and ``OA331`` stages (pipeline stage 4 of
specification section 5). Its slack is +33.5 ps. The startpoint's output
drives two setup buffers (``rebuffer1030``, ``rebuffer4759``) and no hold
buffer, so the hold buffers that sat on the startpoint's stem of 1.0's worst
path are not on this one.

The revised top's worst setup path is the same, at +33.5 ps. Its port ECO
added no cell, moved the 146 launch port cells and rerouted 301 nets,
against 146 cells moved and 293 nets rerouted by the 1.0 port ECO (run
eco_01), and the frozen check passed on logic, pins (146 launch pins
excepted), outline and clock tree against the new base. At global route the
ECO's estimate was -75.5 ps, and repair on the routed wires brought it to
the base's figure.

5. Other Figures
================

Global routing of the new base left 2 gcell edges one track over the
reserved capacity, and 4 after the repair's incremental reroute, at 105 um
east and 102 to 108 um north, the east end of the channel between the west
SRAM rows, where the base has its 3 (``signoff/pending``,
``global_route_overflow``). Detailed routing ended with 0 violations.

The spare stage placed 90 clusters, 1,373 cells, in the new base's fill,
taking the place of 5,069 fillers, with no other cell moved and only the 90
tie nets routed. Every logic cell is within 19.4 um of a cluster (median 8.1
um); the histogram stands in specification section 10.2. The picture
``doc/trigger_engine_put_layout.png`` (``make put-picture``) shows the
clusters in red over the routed base's macros and logic.

The fire pick's slack to the put-field SRAM pins was read on the routed
databases at SS with the flow's own extraction (``make
put-read-path-routed``), which reads these paths about 18 ps more
pessimistically than sign-off (run put_patch). It is listed below. The 1.2
levels carry the 1.1 picker, which pauses every pick, and the 1.3 levels
the 1.2 picker with the hold.

==============================  ==============  ==============
Level                           Base            Revised top
==============================  ==============  ==============
Release 1.2 (1.1 logic)         +128.8 ps       +134.0 ps
Release 1.3 (1.2 RTL)           +157.7 ps       +157.8 ps
==============================  ==============  ==============

6. Not Done
===========

The development runs failed only the record check at both levels, since
the levels had no row yet; run release_1_3 writes and checks them. The
hand-off views were written by ``make put-base-handoff put-eco-handoff``
on the development build and were not read by a top level.
