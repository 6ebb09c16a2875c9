============================
Trigger Engine Release Notes
============================

The trigger engine is delivered as routed levels, each signed off by the
whole sign-off command against the same locked limits. Release 1.0
delivered the base for the current NIC top and the ECO revision for the
revised top. Every later release adds levels or lays them out again, and the NIC top
takes those of release 1.7 (README). How each level is built, and the folder it is built in,
are described in Building the Levels.

1. Release 1.6: the Compact Derivative
======================================

Release 1.6 adds ``trigger_engine_compact``: the 1.4 revised top, cycle for
cycle and judged by the 1.4 bench, at 850 MHz with the revised top's
budgets, pin edges and pin order, in the NIC's next slot of 272.160 x
198.000 um, 14% less area. Its floorplan is new and was planned from the
buses that cross each channel before any placement, then reviewed
(Trigger Engine Specification, section 12; Trigger Engine Design Review,
section 10). The NIC top takes the levels listed below. The two 1.4 levels
and the 1 GHz grade are unchanged, and their final DEFs rebuild byte for
byte those of run release_1_5.

==========================  =========================================  ================================
Level                       Database                                   Build folder
==========================  =========================================  ================================
``trigger_engine_arm``      current top at 850 MHz: the 1.4 RTL with   ``build/trigger_engine_arm``
                            the spare cells of release 1.2
``trigger_engine_eco_arm``  revised top at 850 MHz: the port ECO on    ``build/trigger_engine_eco_arm``
                            the 1.4 base, launch port on the east
                            half of the south edge
``trigger_engine_fast``     revised top at 1 GHz, in its slot          ``build/trigger_engine_fast``
``trigger_engine_compact``  revised top at 850 MHz in the compact      ``build/trigger_engine_compact``
                            slot, new floorplan and layout
==========================  =========================================  ================================

All four levels were signed off by ``make signoff RECORD=1
LEVELS="arm-base arm-eco fast compact"`` on commit 86ea944 and by ``make
signoff RELEASE=1`` with the same levels on commit 81acd36, each from a
clean clone beside the locked limits (run release_1_6). Both runs gave 12
of 12 steps and SIGNOFF PASS at every level, the project's own checks
passed, and the final DEFs of the earlier levels are those of run
release_1_5. The derivative's targets against its measured results are
listed below, beside the 1.4 revised top's (runs release_1_6 and
release_1_5).

==============================  ==================  ==============  ==============
Target                          Limit               Compact         1.4 ECO
==============================  ==================  ==============  ==============
Die area                        at most 54,000 um²  53,888 um²      62,783 um²
                                (revised: 63,000)
Setup at SS, 5% OCV             1176.47 ps          +70.19 ps       +61.30 ps
Hold at SS, FF                  8 ps uncertainty    +35.51, +12.58  +34.77, +12.83
Shift mode setup                10 ns               +588.0 ps       +535.1 ps
Port budgets                    the revised top's   met             met
Port skew at port registers     5% of the period    17.9 ps         22.1 ps
Clock-pin slew at TT            60 ps               33.1 ps         41.1 ps
Clock slew, every tree pin, TT  60 ps (own check)   38.1 ps         59.5 ps
SLVT share                      at most 32%         9.22%           11.42%
Static IR drop                  3% per rail         0.97%           0.62%
Power, workload at TT           \-                  95.4 mW         95.3 mW
Utilization, floorplan, routed  \-                  62.3%, 65.2%    53.4%, 55.7%
Routing, DRC                    M2 to M7, M7 bands  0 and 0         0 and 0
Global route overflow           none                0 gcell edges   3 (missed)
Wirelength                      \-                  710,264 um      745,881 um
Cells (spare cells)             116,000             57,748 (1,297)  57,637 (1,510)
Logic cell to nearest cluster   about 20 um         18.4 um worst   18.3 um worst
Event to put (1.4 RTL bench)    at most 8 cycles    8 worst         8 worst
Coverage, lines and branches    90%                 100%, 100%      100%, 100%
Mutants caught                  26 of 30, 14 of 20  29 and 19       29 and 19
Sign-off, record and release    SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS
==============================  ==================  ==============  ==============

The worst setup path of the derivative runs from the register ring's access
address into the status counters' top bits (+70.19 ps), ahead of the update
bus into an entry's fired flag (+72.76 ps) and counter bank 6's accumulate
(+75.71 ps). The outline is the NIC's slot, so the derivative's aspect ratio
(1.375) and starting utilization (0.623) are not the 1.6:1 at 52% from
which the other levels' outline was derived.

1.1 Closed in Release 1.6
-------------------------

* The compact derivative is SIGNOFF PASS in the record and release runs
  (run release_1_6), judged by the unchanged 1.4 bench, with its power from
  the bench's workload (95.4 mW).
* The compact derivative fits the 54,000 um² slot, with the revised top's
  west pin places and the pin edges and order of the others, and its global
  route leaves no gcell edge over: the plan counts the tracks of each
  channel, puts the M6 straps at 10.8 um and gives the channel between the
  SRAM rows 15.6 um (runs compact_trial and compact_layout).
* The tree's slew aim binds at the registers' clock pins at the slow
  corner, which the grade's settings and the specification now say (C1).
  The derivative's tree keeps every tree pin at 38.1 ps at TT, and its
  latency is split by part: the trunk from the west pin takes 60 to 85%
  (C2, run compact_layout).
* The read tree's proof passes again under its committed name (C3, run
  fast_layout).
* The hand-off views of the revised top and of the derivative are read back
  in a one-instance top, which checks their size, pins and edges and their
  port timing against the flat block and the sign-off (C4,
  ``make arm-eco-views``, ``make compact-views``).
* The README is short, with the history in the Trigger Engine Release
  Notes and every make target in ``flow/README.rst`` (C5).

2. Release 1.5: the 1 GHz Grade
===============================

Release 1.5 adds the NIC's 1 GHz speed grade, ``trigger_engine_fast``. It
is the 1.4 function cycle for cycle, judged by the 1.4 bench, with the core
clock at 1.000 ns in the revised top's slot. The 1.4 RTL is taken through
the base's flow at 1.000 ns with the grade's settings, in the revised top's
outline, pins, pin order, bands and grid, with the spare stage of release
1.2. The two 1.4 levels are unchanged, and their final DEFs rebuild byte
for byte those of run release_1_4.

The grade needed no RTL change. The 1.4 RTL met 1.000 ns at placement in
every path class (run fast_trial), and the base's flow settings at that
period overflowed global routing after its repair. Eight attempts, each
changed at a cause that a report showed, give the grade's settings (run
fast_layout, Trigger Engine Specification, section 11). They are setup
repair with a margin of 15 ps and only sizing and buffering on global
routes, a router reserve of 15%, a tree aimed at 50 ps with 25 um clusters
and 20 ps of skew, and hold repair that keeps 40 ps of setup slack. The
three layout items of the 1.4 review are taken on there (Trigger Engine
Design Review, section 9). The grade's ports keep the revised top's
fractions of the period, and its views and power are in the Trigger Engine
Integration Notes, section 14.

All three levels were built and signed off by ``make signoff RECORD=1
LEVELS="arm-base arm-eco fast"`` on commit 6cb3934 (61 minutes) and then by
``make signoff RELEASE=1`` with the same levels on commit d5e55de (64
minutes), which adds the record's rows, each from a clean clone beside the
locked limits (run release_1_5). Both gave 9 of 9 steps and SIGNOFF PASS at
every level, with the lock compared and the release bars met in the
second, and the project's own checks passed. The grade's final DEF is the
same in both runs and in the development build, and the 1.4 levels' are
byte for byte those of run release_1_4. The grade's figures are listed
below beside the 1.4 revised top's (run release_1_4).

==============================  ==================  ==============  ==============
Target                          Limit               1 GHz grade     1.4 ECO
==============================  ==================  ==============  ==============
Core clock                      period              1000 ps         1176.47 ps
Setup at SS, 5% OCV             at that period      +20.90 ps       +61.30 ps
Hold at SS, FF                  8 ps uncertainty    +37.52, +13.55  +34.77, +12.83
Shift mode setup                10 ns               +530.4 ps       +535.1 ps
Port budgets                    the level's         met             met
Port skew at port registers     5% of the period    20.4 ps         22.1 ps
Clock-pin slew at TT            60 ps               34.1 ps         41.1 ps
Clock slew, every tree pin, TT  60 ps (own check)   51.5 ps         59.5 ps
SLVT share                      at most 32%         23.51%          11.42%
Static IR drop                  3% per rail         0.73%           0.62%
Power, workload at TT           \-                  112.4 mW        95.3 mW
Die area                        at most 63,000 um²  62,783 um²      62,783 um²
Routing, DRC                    M2 to M7, M7 bands  0 and 0         0 and 0
Global route overflow           none                5 gcell edges   3 on the base
                                                    (missed)        (missed)
Cells (spare cells)             grade: 120,000      62,855 (1,388)  57,637 (1,510)
Logic cell to nearest cluster   about 20 um         20.9 um worst   18.3 um worst
Hold cells on 20 worst setup    \-                  0               42 on the base
paths
Event to put (1.4 RTL bench)    at most 8 cycles    8 worst         8 worst
Coverage, lines and branches    90%                 100%, 100%      100%, 100%
Mutants caught                  26 of 30, 14 of 20  29 and 19       29 and 19
Sign-off, record and release    SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS
==============================  ==================  ==============  ==============

The grade's worst setup paths run from trigger-word SRAM 3's read data
through the walker's word select and history compare into entries' state
(the 20 worst between +22.0 and +26.1 ps in the flow's own extraction), and
no longer the accumulate, which keeps +71.9 ps (run fast_layout, section
3). The 1 GHz power is the bench's workload on the final netlist at the
grade's period, 102.2 mW of it in the SRAMs at their scaled sign-off power.

.. image:: trigger_engine_fast_layout.png
   :width: 480

The picture shows the routed grade with its wiring (``make fast-picture``,
run fast_layout). The trigger-word SRAMs stand in the west column and the
put-field SRAMs in the east column, both under the M7 bands reserved for
the NIC top, with the counter banks and trigger table in the centre and the
launch pins of the revised top on the east half of the south edge.

2.1 Closed in Release 1.5
-------------------------

* The 1 GHz grade is SIGNOFF PASS at 1.000 ns in the record and release
  runs (run release_1_5), judged by the 1.4 bench unchanged, with power at
  1 GHz from the bench's workload (112.4 mW).
* Hold repair no longer stands on the worst setup paths. None of the
  grade's 20 worst carries a hold cell, against 42 on the 1.4 base's, three
  of them (92.0 ps) on its worst path (L1).
* The grade's tree keeps 8.5 ps under the 60 ps limit at its worst tree pin
  (L2).
* The 1.4 levels rebuild unchanged from the shared constraints and flow
  scripts, which now take the period and budgets as settings.

3. Release 1.4: the Second Read
===============================

Release 1.4 gives the walker a second read of the trigger-word SRAMs, so
that a forced ``ARM`` delays no walk of another SRAM, and a completion event
reaches its chained put within 8 cycles whenever its walk and its put meet
no bank conflict (Trigger Engine Interface Specification, sections 4.3, 7.3
and 8). Releases 1.0 to 1.3 excluded a put that a forced ``ARM`` delayed,
and a walk queued behind a delayed walk, from that bound (Trigger Engine
Design Review, findings V2 and W1). The release delivered the two databases
listed below.

==========================  =========================================  ================================
Level                       Database                                   Build folder
==========================  =========================================  ================================
``trigger_engine_arm``      current top: the 1.4 RTL taken through     ``build/trigger_engine_arm``
                            the base's flow on the committed
                            floorplan, with the spare cells of
                            release 1.2
``trigger_engine_eco_arm``  revised top: the port ECO of release 1.0   ``build/trigger_engine_eco_arm``
                            on the 1.4 base, launch port on the east
                            half of the south edge, events 645 ps,
                            launch 590 ps
==========================  =========================================  ================================

The change was planned as an ECO of the two routed 1.3 databases, and was
not made so. The 1.4 RTL adds 7,145 cells to the 1.2 netlist, mostly a
select of each entry's 139 field bits between the two reads. That is 2.9
times the ceiling of 2,500 cells that an ECO may add or move, and the cone
patch of release 1.1 stops at the second read's new registers
(``signoff/pending``, ``arm_walker_eco``). Both levels are therefore made
by the route of release 1.3, which takes the 1.4 RTL through the base's
flow in the committed outline and core, then through the 1.2 spare stage,
and through the port ECO stage for the revised top. Outline, macros, power
grid, M7 reserved bands, pins and pin order are those of the 1.3 levels
(frozen check and the project's floorplan comparison). Placement, clock
tree and wiring are new, so the top reads the new timing and abstract views
(Trigger Engine Integration Notes, section 13).

Both levels were built and signed off by ``make signoff RECORD=1
LEVELS="arm-base arm-eco"`` and then by ``make signoff RELEASE=1`` with the
same levels, each from a clean clone beside the locked limits. These are
the record run of commit 4e7ce60 (39 minutes) and the release run of commit
21630d7 (41 minutes), which adds the record's rows and a fix of the own
checks (run release_1_4). The whole sign-off command gave SIGNOFF PASS at
both levels in both runs, with the lock compared and the release bars met
in the second. The project's own checks failed at both levels in the record
run, because the floorplan check looked for the 1.0 base's floorplan,
which a run of these levels alone does not build. They passed in the record
run's build after the fix, and in the release run. The final DEFs of both
runs are byte for byte those of the development build, whose figures are
those of run arm_layout. The targets against the measured results are
listed below.

==============================  ==================  ==============  ==============
Target                          Limit               1.4 base        1.4 ECO
==============================  ==================  ==============  ==============
Setup at SS, 5% OCV             1176.47 ps period   +61.30 ps       +61.30 ps
Hold at SS, FF                  8 ps uncertainty    +34.77, +12.83  +34.77, +12.83
Shift mode setup                10 ns               +536.1 ps       +535.1 ps
Port budgets                    base / revised      met             met
Port skew at port registers     5% of the period    22.1 ps         22.1 ps
Clock-pin slew at TT            60 ps               41.1 ps         41.1 ps
Clock slew, every tree pin, TT  60 ps (own check)   59.5 ps         59.5 ps
SLVT share                      at most 32%         11.42%          11.42%
Static IR drop                  3% per rail         0.62%           0.62%
Die area                        at most 63,000 um²  62,783 um²      62,783 um²
Routing, DRC                    M2 to M7, M7 bands  0 and 0         0 and 0
Global route overflow           none                3 gcell edges   \-
                                                    (missed)
Cells (spare cells)             about 50,000        57,637 (1,510)  57,637 (1,510)
Logic cell to nearest cluster   about 20 um         18.3 um worst   not measured
ECO cells added and moved       at most 2,500       new layout      0 and 146
                                                    (missed)
Event to put (1.4 RTL bench)    at most 8 cycles    8 worst         8 worst
Coverage, lines and branches    90%                 100%, 100%      100%, 100%
Mutants caught                  26 of 30, 14 of 20  29 and 19       29 and 19
Sign-off, record and release    SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS
==============================  ==================  ==============  ==============

Setup is 27.8 ps better than on the 1.3 levels (+33.49 ps). The worst setup
path of both levels is now the accumulate of counter bank 6, from its result
address register through the 48-bit add, with three hold buffers on the
startpoint's output, and no longer the update bus to a fired flag (run
arm_layout). The new logic's worst paths, read on the flow's own extraction
at SS, leave +101.7 ps out of the second read's stage, through the word
select and history compare to an entry's owed flag, and +167.8 ps into it,
from the ``WRITE_WAIT`` compare (``make arm-queue-path``). The fire pick
keeps +204.0 ps to the trigger-word SRAM pins, against +142.3 ps on the 1.3
base (``make arm-read-path-routed``). The project's clock check finds the
worst tree pin 0.5 ps under its limit of 60 ps at TT. The global route
overflow is before detailed routing, which then has 0 violations.

The frozen check counts the whole base as changed against the 1.3 base
(46,007 cells added, 36,665 removed, 11,523 moved, 2,194 resized, 103,401
nets rerouted), beside the 1.1 walker ECO's 1,963 added, 163 moved and
9,813 nets rerouted, so no spare of the 1.3 clusters was used. The revised
top's port ECO moved the 146 launch port cells and rerouted 291 nets.

.. image:: trigger_engine_arm_layout.png
   :width: 480

The picture shows the 1.4 base with its second read's cells and the spare
clusters (``make arm-picture``).

3.1 Closed in Release 1.4
-------------------------

* A forced ``ARM`` no longer takes the walker. It takes the second read and
  holds only the direct read of its own SRAM (review finding V2). The
  bench's sections 2800 to 2807 hold every put beside a forced ``ARM``, in
  streams that pick in every cycle and behind a walk that a forced ``ARM``
  met, to 8 cycles, count in ``event_to_put_cycles``, fail on the 1.2 RTL
  (up to 461 cycles) and pass on the 1.4 RTL (run arm_bench).
* A walk of another SRAM is no longer queued behind a delayed walk (W1).
* Two reviews of the change found a queued walk that could starve in the
  first draft and the figures of late walks (Trigger Engine Design Review,
  section 8, A1 to A10). The RTL was revised for A1 and A2, and the
  specification gives the rest.
* The Murphi cycle model holds the 1.4 rule and fails on the 1.2 rule
  (Trigger Engine Ordering Models).
* Bench sections 2808 to 2815 hold a queued walk to its bound under loops of
  one SRAM, give the late walks' exact figures, keep section 2300's
  ``ARM`` commands forced, and catch the two control mutants that survived
  the first 1.4 benches (a probe age that wraps, and a cut link at a queued
  walk's pick). The mutant check caught 29 of 30 and 19 of 20 in the record
  run (Trigger Engine Verification, sections 9.5 and 14).
* The outline and core box are committed floorplan settings, so no build
  needs the 1.0 synthesis, and every level's floorplan geometry is byte for
  byte as before.
* ``make handoff`` writes each level's RTL as built and its testbench beside
  its netlist.
* Setup and hold at SS of release 1.3 were both +33.5 ps to the tenth. They
  are two paths of +33.49 and +33.51 ps, and run release_1_3 now holds the
  slack check's corner lines.

4. Release 1.3: the Put-Field Hold in Both Layouts
==================================================

Release 1.3 delivered the put-field hold of release 1.2 in both layouts.
``trigger_engine_put`` serves the current top, with the 1.2 RTL taken
through the base's flow on the 1.2 floorplan and the spare cells of release
1.2, and ``trigger_engine_eco_put`` serves the revised top, with the port
ECO on it. Both were signed off by ``make signoff RECORD=1`` on commit
4232f47 and by ``make signoff RELEASE=1`` on commit db2c901, each from a
clean clone (run release_1_3). Their targets against the measured results
are listed below.

==============================  ==================  ==============  ==============
Target                          Limit               1.3 base        1.3 ECO
==============================  ==================  ==============  ==============
Setup at SS, 5% OCV             1176.47 ps period   +33.49 ps       +33.49 ps
Hold at SS, FF                  8 ps uncertainty    +33.51, +12.94  +33.51, +12.94
Shift mode setup                10 ns               +571.4 ps       +569.8 ps
Port budgets                    base / revised      met             met
Port skew at port registers     5% of the period    18.1 ps         18.1 ps
Clock-pin slew at TT            60 ps               41.1 ps         41.1 ps
Clock slew, every tree pin, TT  60 ps (own check)   54.0 ps         54.0 ps
SLVT share                      at most 32%         7.92%           7.92%
Static IR drop                  3% per rail         0.63%           0.63%
Die area                        at most 63,000 um²  62,783 um²      62,783 um²
Routing, DRC                    M2 to M7, M7 bands  0 and 0         0 and 0
Global route overflow           none                4 gcell edges   \-
                                                    (missed)
Cells (spare cells)             about 50,000        48,286 (1,373)  48,286 (1,373)
Logic cell to nearest cluster   about 20 um         19.4 um worst   not measured
ECO cells added and moved       at most 2,500       \-              0 and 146
Fire pick to put-field SRAMs    \-                  +157.7 ps       +157.8 ps
Event to put (1.2 RTL bench)    at most 8 cycles    8 worst         8 worst
Coverage, lines and branches    90%                 100%, 100%      100%, 100%
Mutants caught                  26 of 30, 14 of 20  29 and 19       29 and 19
Sign-off, record and release    SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS
==============================  ==================  ==============  ==============

Setup is 17.4 ps better than on the 1.2 base (+16.1 ps) and 12.1 ps better
than on the 1.2 revised top (+21.4 ps), and 38.6 ps below the scratch
build of run put_patch, section 5 (+72.1 ps), which had a 0.096 um taller
die and no spares. The worst setup path of both levels runs from the update
bus's value register to entry 16's fired flag through the entry's 48-bit
threshold compare, and its startpoint drives setup buffers only, no hold
buffer (run put_layout). The fire pick's slack to the put-field SRAM pins
is read on the flow's own extraction at SS, against +128.8 and +134.0 ps on
the 1.2 levels, which carry the 1.1 picker. The global route overflow is
before detailed routing, which then has 0 violations (``signoff/pending``,
``global_route_overflow``). The SLVT share is the project's own check on
the final DEF. The frozen check counts the whole base as changed against
the 1.2 base (5,645 cells added, 7,618 removed, 42,482 moved), which is
expected of a new implementation. The revised top's port ECO moved the 146
launch port cells and rerouted 301 nets, as the 1.0 port ECO moved 146 and
rerouted 293.

.. image:: trigger_engine_put_layout.png
   :width: 480

The picture shows the 1.3 base's spare clusters (``make put-picture``).

4.1 Closed in Release 1.3
-------------------------

* The put-field hold of release 1.2 is in both delivered layouts, by a new
  implementation of the 1.2 RTL on the 1.2 floorplan (runs put_layout and
  release_1_3). The interface specification's bound of 8 cycles for puts of
  other put-field SRAMs, 9 for one forced write to the same SRAM and 10 for
  two, now holds for the layouts.
* The revised top is made again by the port ECO stage, with logic and clock
  tree frozen against the new base.
* The floorplan of both levels is shown to be that of the 1.2 levels by
  the project's own comparison, which fails on five planted faults.
* The bench of the 1.2 RTL reaches the bound of 10 cycles for a pick held
  by two forced writes in one wait (section 2705, in every SRAM), and checks
  that a fire whose turn comes in the forced cycle of another SRAM's write
  leaves within 8 (section 2706). Both fail on the 1.1 RTL or on planted
  faults and pass on the 1.2 RTL (run put_bounds).
* The unbuilt metal levels and the late-select stage of the placement-frozen
  attempt are no longer configured. Runs metal_reach, put_patch and
  put_select and the history keep them.

5. Release 1.2: Spare Cells
===========================

Release 1.2 delivered six databases. They are the base for the current NIC
top, the ECO revision for the revised top, the walker hold ECO of release
1.1 on each of them, and spare cells in both 1.1 databases
(``trigger_engine_spare`` and ``trigger_engine_eco_spare``), with every 1.1
cell, pin and wire kept. Its layouts pause every pick in the cycle of a
forced put-field write, as 1.1 does. Both spare levels were signed off by
``make signoff RECORD=1`` and by ``make signoff RELEASE=1`` over the spare
levels, each from a clean clone of commit e63ae54 (run release_1_2). Their
targets against the measured results are listed below.

==============================  ==================  ==============  ==============
Target                          Limit               1.2 base        1.2 ECO
==============================  ==================  ==============  ==============
Setup at SS                     0                   +16.1 ps        +21.4 ps
Hold at SS, FF                  0                   +35.2, +13.0    +35.2, +13.0
Shift mode setup                10 ns               +598.8 ps       +599.0 ps
Port skew                       \-                  21.3 ps         21.5 ps
Clock-pin slew                  \-                  43.4 ps         43.9 ps
Static IR drop                  3%                  0.63%           0.63%
Power (workload, TT)            \-                  95.1 mW         95.1 mW
DRC violations                  0                   0               0
Cells (spare cells)             100,000             50,258 (1,358)  50,356 (1,358)
Cells moved, resized            0 (frozen)          0, 0            0, 0
Nets rerouted                   tie nets only       89              89
Logic cell to nearest cluster   about 20 um         19.2 um worst   20.1 um worst
Event to put (1.1 RTL bench)    at most 8 cycles    8 worst         8 worst
Coverage, lines and branches    90%                 100%, 100%      100%, 100%
Mutants caught                  26 of 30, 14 of 20  29 and 19       29 and 19
Sign-off, record and release    SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS
==============================  ==================  ==============  ==============

The sign-off command counts 1,269 added cells, the spares without their tie
cells, and does not count the 5,016 fillers that they replaced. The 1.2
levels run the 1.1 RTL and bench. The 1.2 RTL passes its own bench, with the
put-field checks of sections 2700 to 2706, and its mutant check caught 29 of
30 and 19 of 20 with sections 2705 and 2706 as before them (runs put_bench
and put_bounds). It is in the release 1.3 layouts.

.. image:: trigger_engine_spare_layout.png
   :width: 480

The picture shows the spare clusters of release 1.2 (``make
spare-picture``).

5.1 Closed in Release 1.2
-------------------------

* Both 1.1 levels passed the release bars (run release_1_1_bars).
* Spare cells are in both routed 1.1 databases. There are 89 clusters of 15
  or 16 cells, 1,358 in all, on a 28 um grid with more over the control
  logic, and every logic cell is within 20.1 um of a cluster. They are
  placed in fill with no other cell moved, and only their tie nets are
  routed, with every other wire held (runs spare_stage and release_1_2).
* The put-field hold fault of U3's class is fixed in the RTL. A forced
  ``WRITE_PUT`` holds only the picks of its own put-field SRAM, and the
  round-robin pointer stays in its cycle, which a review found to be needed
  (Trigger Engine Design Review, section 7, P1). The bench checks fail on
  the 1.1 RTL and pass on the 1.2 RTL (run put_bench), and the Murphi cycle
  model holds the rule and fails under the 1.1 pause.
* The two one-edge doubts of release 1.1 are resolved from the RTL and a
  waveform. The cycle model installed one edge late and was corrected, and
  the pipeline text of specification section 5 was one edge late and was
  corrected. The interface specification's install window was right.

6. Release 1.1: the Walker Hold ECO
===================================

The four levels of releases 1.0 and 1.1 were rebuilt from a clean clone of
commit 4f5960c by one ``make signoff RECORD=1`` (run release_1_1, 78
minutes). The whole sign-off command gave SIGNOFF PASS at every level, and
the project's own checks passed on every layout. Later commits change
documents, the survivor proof and reporting targets only. The targets
against the measured results are listed below.

==============================  ==================  ==============  ==============  ==============  ==============
Target                          Limit               Base            ECO revision    1.1 base        1.1 ECO
==============================  ==================  ==============  ==============  ==============  ==============
Setup at SS, 5% OCV             1176.47 ps period   +36.0 ps        +36.0 ps        +17.4 ps        +21.3 ps
Hold at SS and FF               8 ps uncertainty    +35.2, +13.0    +35.2, +13.0    +35.2, +13.0    +35.2, +13.0
Shift mode setup                10 ns               +601.1 ps       +600.2 ps       +598.7 ps       +598.9 ps
Port budgets                    base / revised      met             met             met             met
Port skew at port registers     5% of the period    20.7 ps         20.7 ps         21.3 ps         21.5 ps
Clock-pin slew, every tree pin  60 ps at TT         49.4 ps         49.4 ps         49.8 ps         49.7 ps
SLVT share                      at most 32%         8.35%           8.35%           11.69%          11.86%
Static IR drop                  3% per rail         0.63%           0.63%           0.63%           0.63%
Die area                        at most 63,000 um²  62,783 um²      62,783 um²      62,783 um²      62,783 um²
Outline                         1.6:1, 52% start    1.601, 52.5%    same            same            same
Routing, DRC                    M2 to M7, M7 bands  0 and 0         0 and 0         0 and 0         0 and 0
Global route overflow           none                3 gcell edges   \-              not measured    not measured
                                                    (missed)
ECO cells added and moved       at most 2,500,      \-              0 and 146       1,963 and 163   2,061 and 167
                                tree frozen
Scan chains                     16, by domain       16 shift        16 shift        16 shift        16 shift
Cells                           about 50,000        47,592          47,592          48,900          48,998
Updates a cycle                 at least 2.0        2.000           2.000           2.000           2.000
Launches a cycle                at least 1.0        1.000           1.000           1.000           1.000
Event to put                    at most 8 cycles    8 worst         8 worst         8 worst         8 worst
Coverage, lines and branches    90%                 100%, 100%      100%, 100%      100%, 100%      100%, 100%
Mutants caught                  26 of 30, 14 of 20  28 and 19       28 and 19       29 and 19       29 and 19
Sign-off, recorded run          SIGNOFF PASS        SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
==============================  ==================  ==============  ==============  ==============  ==============

Every figure is from run release_1_1. The event to put row is the bench's
worst in the requirement's cases. The 1.1 bench adds ``WRITE_LINK`` streams
and forced commands to other SRAMs under a pick in every cycle, which took
up to 207 cycles on the 1.0 RTL and take 8 on the 1.1 RTL. A true conflict
on the walk's own SRAM takes up to 16 cycles, its own bound (Trigger Engine
Interface Specification, section 8). SRAM timing rests on a typical-only
view with a 10% derate, so the SRAM paths' share of the slack is an
estimate. The four levels of release 1.1 passed the release bars in run
release_1_1_bars (``make signoff RELEASE=1`` from a clean clone of f39ae93,
12 of 12 steps).

.. image:: trigger_engine_walker_layout.png
   :width: 480

The picture shows the walker hold ECO of release 1.1.

6.1 Closed in Release 1.1
-------------------------

* Release 1.0 missed the requirement that a completion event reaches its
  chained put in at most 8 cycles without a conflict. A ``WRITE_LINK``
  write or a forced trigger-word write paused every walker read, and a put
  came 15 cycles after its event (Trigger Engine Design Review, section 5,
  U3). Release 1.1 fixes it by a functional ECO on both routed databases.
  The bench checks that failed on the 1.0 RTL pass on the 1.1 RTL (run
  walker_bench), two reviews found no functional fault in the change
  (section 6 of the design review), and the Murphi cycle model holds the
  new rule.
* The Murphi cycle model issues the probe that the RTL issues when an update
  meets the probe's issue cycle (U6).
* Mutant survivors 2 and 105 are proved unreachable by ``make
  survivor-proof`` (Trigger Engine Verification, section 9.4). Survivor 109,
  which the 1.1 RTL let through the old check, has a better test.

7. Release 1.0: Base and ECO Revision
=====================================

Release 1.0 delivered two databases. The base serves the current NIC top.
The ECO revision serves the revised top. It is the port ECO of the routed
base, which moves the launch port to the east half of the south edge and
tightens the budgets to events at 645 ps and launch at 590 ps, and it moved
the 146 launch port cells and rerouted 293 nets. Both levels were signed
off with the release bars in run release_1_0. Their figures, as rebuilt
for release 1.1, are the base and ECO revision columns of the table in
section 5. Release 1.0 missed the bound of 8 cycles from event to put
(section 5.1).

.. image:: trigger_engine_layout.png
   :width: 480

The picture shows the routed 1.0 base.
