=======================================
Run release_1_0: Release of Both Levels
=======================================

1. Run
======

Release 1.0 rebuilt both levels from a clean clone of commit 259fdbf with
``make signoff``, in an empty build folder. Synthesis, the base flow to GDS
and the ECO to GDS took 11 minutes on 8 threads. The RTL is that of commit
6b1eb03, which changed the chain walker (section 2). The floorplan has the
channel between the SRAM rows and the 16 um bank channels of run groute_03,
and the layout reads the flow constraints of run scan_enable.

Three things then stopped the first attempt and were mended before the
figures below were taken. None changed a layout input, so both layouts stand
as built.

* The sign-off command refuses ``--release`` and ``--record`` in one run
  ("CI and releases compare figures with the record; write it in a run of
  your own"). Both sign-off steps ended at once. ``make signoff`` now stops
  when asked for both, and the record is written by a run of its own.
* A check of the new layout's crossings (``--only crossings``) failed in
  shift mode on the two resets: with ``scan_en`` timed there, the reset pins
  reach the first synchronizer stages in that mode too, and the crossing
  entries named ``func`` alone. They now name both modes (commit 6c44a63).
* The ECO's own checks stopped on the first of these, because the clone was
  updated while ``make signoff`` ran. They were run again alone on the same
  layout.

The whole sign-off command then ran on each level with ``--record`` (SIGNOFF
PASS on both, figures in ``runs/signoff.csv``), and again with
``--release``. The project's own checks ran on both layouts.

2. RTL Change
=============

The ``chains`` run of the bench failed on the frozen RTL of commit 62c5ac7
with an ``ARM`` under a pick in every cycle: ``loop 3 launched nothing for
341 cycles from cycle 18766``. After a forced ``ARM`` the walker's queue of
walks never empties while picks keep coming, and it always read the
lowest-numbered waiting entry, so entries that refire starved the others.
Commit 6b1eb03 reads queued walks round-robin, as the fire pick does. The
bench passes on it, and fails again with the old walker. A review with no
part in the change read it against the requirements (Trigger Engine Design
Review, section 5). The change added 436 cells at synthesis (39,856 against
39,420) and moved the die from 316.656 x 197.856 um to 317.088 x 198.000 um
(62,783 um², under the limit of 63,000 um²).

3. Figures
==========

The flow's own figures of the base by stage are listed below.

==============  =========  ========  =========  ========  ==========  ======  ===========
Stage           WNS (ps)   TNS (ps)  Hold (ps)  Overflow  Violations  Cells   Utilization
==============  =========  ========  =========  ========  ==========  ======  ===========
6_placed        +46.8      0         +21.6      \-        \-          43,946  0.532
7_cts           +11.1      0         +10.1      \-        \-          46,468  0.536
8_groute        +22.9      0         +10.4      3         \-          47,335  0.538
9_route         +28.2      0         +13.4      \-        0           47,592  0.539
10_final        +28.2      0         +13.4      \-        0           47,592  0.539
eco_5_final     +28.2      0         +13.4      \-        0           47,592  0.539
==============  =========  ========  =========  ========  ==========  ======  ===========

Sign-off's figures of the two record runs are listed below. The SRAM paths
rest on the SRAMs' typical view, so their share of the slacks is an
estimate.

==================================  ==============  ==============
Figure                              Base            ECO revision
==================================  ==============  ==============
Verdict (``--record``)              SIGNOFF PASS    SIGNOFF PASS
Verdict (``--release``)             SIGNOFF PASS         SIGNOFF PASS
Setup, func, SS                     +36.0 ps        +36.0 ps
Hold, func, SS                      +35.2 ps        +35.2 ps
Hold, func, FF                      +13.0 ps        +13.0 ps
Setup, shift, SS                    +601.1 ps       +600.2 ps
Port skew, ``clk``, SS              20.7 ps         20.7 ps
Clock-pin slew, TT                  41.5 ps         41.5 ps
Static IR drop                      0.63%           0.63%
Power, workload at TT               95.0 mW         95.0
Router and DRC violations           0 and 0         0 and 0
Cells placed                        47,592          47,592
Mutants caught                      28/30, 19/20    28/30, 19/20
==================================  ==============  ==============

The worst setup path at SS is now a counter bank's accumulate (result
address to result value in bank 4, +36.0 ps), where run layout_02 had an
update bus compare at +61.2 ps. Run groute_03 found the bank path binding
after the bank channels were widened. Hold at FF is unchanged at about
13 ps, on a ring input into the ring node.

4. Own Checks
=============

The project's own checks passed on both layouts: Vt mix (8.35% SLVT on the
base), clock-tree slew at every pin of the tree (49.4 ps at TT on the base),
scan shift through all 16 chains of each final netlist, no unknown control
output after reset on the RTL and on each final netlist, and the floorplan
and scan check at each level's pin sides (8 of 8 on each).

5. Left Open
============

Global route leaves 3 gcell edges over capacity on this layout (1 in run
groute_03, whose floorplan it shares). The detailed router clears them. The
row stays in ``signoff/pending`` with the best figure and the cause of each
attempt.

6. CI
=====

``.ci/run`` ran once on a clean clone of commit 711b60c with an empty home
folder: all 8 steps passed in 545 s, with the source checks beside the
layout lane (flow through global placement 38 s, early sign-off 245 s).
