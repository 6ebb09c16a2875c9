==================================================
Run release_1_1_bars: Release Bars of Release 1.1
==================================================

1. Run
======

The release bars were run over all four levels of release 1.1 with
``make signoff RELEASE=1``, from a clean clone of commit f39ae93 in an empty
build folder. The run started at 19:19 and ended at 20:47 UTC (88 minutes):
the layouts took 5 minutes, the four sign-off runs 78, two at a time on 7
threads each, and the own checks 5. Every step passed, as summarized below.
::

   base-signoff         PASS  SIGNOFF PASS trigger_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   eco-signoff          PASS  SIGNOFF PASS trigger_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   walker-base-signoff  PASS  SIGNOFF PASS trigger_engine_walker: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   walker-eco-signoff   PASS  SIGNOFF PASS trigger_engine_eco_walker: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   base-checks, eco-checks, walker-base-checks, walker-eco-checks   PASS
   12 passed, 0 failed

Each report says that it was a release run, and its record check passed
(18 of 18 items for each 1.1 level), so the figures equal the rows that run
release_1_1 wrote. No check was left out by the bars.

2. Figures
==========

The figures of the run are listed below. They equal those of run
release_1_1.

==============================  ==============  ==============  ==============  ==============
Figure                          Base            ECO revision    1.1 base        1.1 ECO
==============================  ==============  ==============  ==============  ==============
Setup at SS                     +36.0 ps        +36.0 ps        +17.4 ps        +21.3 ps
Hold at SS, FF                  +35.2, +13.0    +35.2, +13.0    +35.2, +13.0    +35.2, +13.0
Static IR drop                  0.63%           0.63%           0.63%           0.63%
Cells                           47,592          47,592          48,900          48,998
DRC violations                  0               0               0               0
Mutants caught                  93.3%           93.3%           96.7%           96.7%
==============================  ==============  ==============  ==============  ==============

3. Not Run
==========

The lock check was not applicable, because the clone stood where no copy of
the locked limits lies beside it. The project's lock step (``signoff run
--only lock`` in CI) compares them on the working checkout. Global routing of
the base left 3 gcell edges over capacity, which stays an own pending row.
