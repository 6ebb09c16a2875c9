==========================================
Run release_1_2: Release of the 1.2 Levels
==========================================

1. Runs
=======

Release 1.2 built both spare levels from clean clones and signed them off
three times. Each clone stood beside the locked limits, so the lock check
ran too.

====================  =======  ==============================================
Run                   Commit   Command and result
====================  =======  ==============================================
Record, first         57be0fe  ``make signoff RECORD=1 LEVELS="spare-base
                               spare-eco"``, 40 minutes: both sign-off runs
                               SIGNOFF PASS, and their figures written to
                               ``runs/signoff.csv``. The own checks failed on
                               both layouts: the floorplan and scan check
                               found the 23 spare scan flops in no chain.
Record, second        e63ae54  the same command after the check was mended,
                               82 minutes: 6 of 6 steps passed, and the
                               rows of ``runs/signoff.csv`` came out unchanged
Release bars          e63ae54  ``make signoff RELEASE=1 LEVELS="spare-base
                               spare-eco"``, 82 minutes: 6 of 6 steps passed,
                               and the record check passed at both levels
====================  =======  ==============================================

The spare plan puts its scan flops on no chain on purpose (Trigger Engine
Specification, section 10.3), and the chain check had no notion of them.
Commit f2d001c leaves out a scan flop whose clock is tied low and which
drives nothing, and a planted flop with a tied clock that drives logic must
still fail the check (``make test-check-floorplan``). The second record run
and the release run then ran side by side, each with one sign-off run at a
time (``RELEASE_JOBS=1``), from clones of the same commit. The release run
compared its figures with the rows of the first record run, which commit
e63ae54 holds.

The summary of the release run is below.
::

   spare-base-layout    PASS
   spare-eco-layout     PASS
   spare-base-signoff   PASS  SIGNOFF PASS trigger_engine_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spare-eco-signoff    PASS  SIGNOFF PASS trigger_engine_eco_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spare-base-checks    PASS
   spare-eco-checks     PASS
   6 passed, 0 failed

Lines of the revised top's release report::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  frozen       6 of 6 items passed, 318 s
           note: clock_tree: frozen.except allows 23 changes
   PASS  record       18 of 18 items passed, 0 s

2. Figures
==========

The sign-off figures of both levels are those of the release's table in the
Trigger Engine Release Notes. Both
frozen checks passed against the final DEF of their 1.1 level: pins, pin
order, outline, clock tree (with the 23 spare flops excepted) and placement.
Both equivalence checks proved the final netlist equal to the 1.1 level's
netlist, and the RTL check compared it with the 1.1 RTL.

The project's own checks passed on both layouts in both later runs, as listed
below (release run).

======================  ==============  ==============
Check                   1.2 base        1.2 ECO
======================  ==============  ==============
Scan shift, 16 chains   pass            pass
Reset X, netlist        pass            pass
Reset X, RTL            pass (1.1)      \-
Clock-tree slew at TT   49.8 ps         49.7 ps
SLVT share              11.38%          11.54%
Floorplan and scan      pass, 23 spare  pass (ECO
targets                 flops on none   pins), the same
======================  ==============  ==============

3. Hand-off and Not Run
=======================

``make spare-base-handoff spare-eco-handoff`` wrote the views of both 1.2
levels on the development build, whose layouts equal those of these runs
(3 minutes). The metal levels of the put-field hold were not built (run
metal_reach). Global routing of the base left 3 gcell edges over capacity
before detailed routing, as in every release, and the spare levels keep
that routing.

4. Continuous Integration
=========================

``.ci/run`` on a clean clone of commit 3c6e441, with an empty HOME, passed
13 of 13 steps in 866 seconds, among them the source checks of the 1.2 copy
and ``--early`` of both spare and both metal levels.
