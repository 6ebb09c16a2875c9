==============================================
Run release_1_1: Release of All Four Levels
==============================================

1. Run
======

Release 1.1 rebuilt all four levels from a clean clone of commit 4f5960c with
``make signoff RECORD=1``, in an empty build folder, and wrote the figures of
the two new levels to ``runs/signoff.csv``. The run took 78 minutes: the
layouts took 10 (synthesis, the base to GDS, the launch port ECO, and both
walker ECOs, two stages at a time on 8 threads each), the four sign-off runs
took 68, two at a time on 7 threads each, and the own checks took 9. Every
step passed, and the summary of the run is below.
::

   base-layout          PASS
   eco-layout           PASS
   walker-base-layout   PASS
   walker-eco-layout    PASS
   base-signoff         PASS  SIGNOFF PASS trigger_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco-signoff          PASS  SIGNOFF PASS trigger_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   walker-base-signoff  PASS  SIGNOFF PASS trigger_engine_walker: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   walker-eco-signoff   PASS  SIGNOFF PASS trigger_engine_eco_walker: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   base-checks          PASS
   eco-checks           PASS
   walker-base-checks   PASS
   walker-eco-checks    PASS
   12 passed, 0 failed

The record check is not applicable in a run that writes the record. The 1.0
levels gave the figures of run release_1_0 again, so their rows in
``runs/signoff.csv`` did not change. A run with the release bars was not
made. An earlier run of the same command from commit e360162 was stopped in
its sign-off steps, after its layouts, when survivor 109 of the mutant check
needed a better test (commit 4f5960c). Its layouts equal those of this run.

2. Figures
==========

The sign-off figures of the four levels are listed below.

==============================  ==============  ==============  ==============  ==============
Figure                          Base            ECO revision    1.1 base        1.1 ECO
==============================  ==============  ==============  ==============  ==============
Setup at SS                     +36.0 ps        +36.0 ps        +17.4 ps        +21.3 ps
Hold at SS, FF                  +35.2, +13.0    +35.2, +13.0    +35.2, +13.0    +35.2, +13.0
Shift setup at SS               +601.1 ps       +600.2 ps       +598.7 ps       +598.9 ps
Port skew                       20.7 ps         20.7 ps         21.3 ps         21.5 ps
Clock-pin slew                  41.5 ps         41.5 ps         43.4 ps         43.9 ps
Static IR drop                  0.63%           0.63%           0.63%           0.63%
Power (workload, TT)            95.0 mW         95.0 mW         95.1 mW         95.1 mW
Router and DRC violations       0 and 0         0 and 0         0 and 0         0 and 0
Cells                           47,592          47,592          48,900          48,998
Synthesized cells               39,856          39,856          39,601          39,601
Cells added, removed            \-              0, 0            1,963, 655      2,061, 655
Cells resized, moved            \-              0, 146          529, 163        536, 167
Nets rerouted                   \-              297             9,813           10,164
Event to put (bench worst)      8               8               8               8
Mutants caught                  28 of 30,       28 of 30,       29 of 30,       29 of 30,
                                19 of 20        19 of 20        19 of 20        19 of 20
Coverage, lines, branches       100%, 100%      100%, 100%      100%, 100%      100%, 100%
==============================  ==============  ==============  ==============  ==============

The frozen check of each 1.1 level passed against its starting layout
(pins, pin order, outline and clock tree), and its equivalence checks
passed against the patched RTL's netlist and the patched RTL. Added and moved
cells are 2,126 and 2,228 of the 2,500 allowed. No flop was added.

The project's own checks passed on all four layouts, as listed below.

======================  ==============  ==============  ==============  ==============
Check                   Base            ECO revision    1.1 base        1.1 ECO
======================  ==============  ==============  ==============  ==============
Scan shift, 16 chains   pass            pass            pass            pass
Reset X, netlist        pass            pass            pass            pass
Reset X, RTL            pass (1.0)      \-              pass (1.1)      \-
Clock-tree slew at TT   49.4 ps         49.4 ps         49.8 ps         49.7 ps
SLVT share              8.35%           8.35%           11.69%          11.86%
Floorplan and scan      pass            pass (ECO       pass            pass (ECO
targets                                 pins)                           pins)
======================  ==============  ==============  ==============  ==============

3. The 1.1 Levels
=================

Both walker ECOs patched 236 endpoint pins with 953 cells, took out 655
cells of the old cones and tied off the 1.0 hold net, as in run walker_eco.
Setup fell from +36.0 ps to +17.4 ps on the base and +21.3 ps on the
revised top. The worst paths at SS end at the entries' armed and reading
flags: from the update bus through the install compare, whose cone the
patch rebuilt, and from the command's wait counter through the forced hold
and the issued read (+17.5 ps on the base). The SLVT share rose because the repair of the changed neighbourhood swapped
cells to SLVT. The mutant check met the same draw on the patched RTL and
caught 29 of 30: survivor 2 is caught there, and survivors 7 and 105 remain,
which Trigger Engine Verification, section 9, argues and proves.

4. Hand-off
===========

``make walker-base-handoff walker-eco-handoff`` then ran on the same build in
3 minutes and wrote the LEF, the Liberty and SPEF of SS, TT and FF, the SDC
of both modes, the netlist, the GDS and the notes of each 1.1 level. The
notes of the 1.1 ECO level read back the revised top's budgets from its
written constraints. The 1.0 levels' views were not written again in this
run.

5. Not Run
==========

The sign-off runs had no release bars. Global routing of the base left 3
gcell edges over capacity, as in run release_1_0, and the 1.1 levels start
from that routed database.
