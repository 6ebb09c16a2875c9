=====================================================
Run release_1_7: Record Run of the Repaired 1.4 RTL
=====================================================

1. Runs
=======

Release 1.7 built the four levels that carry the repaired 1.4 RTL from a
clean clone of commit 1355403 beside the locked limits, with an empty build
folder and an empty home folder, and signed them off with the record
option. The 1.3 base and revised top were built on the way, as the frozen
start of the base and the references of the floorplan comparisons.

The runs are listed below.

=====================  =======  =============================================
Run                    Commit   Command and result
=====================  =======  =============================================
Record                 1355403  ``make signoff RECORD=1 LEVELS="arm-base
                                arm-eco fast compact"``: 167 minutes (10,048 s): 10 of 12 steps passed,
                                SIGNOFF PASS at the base, the revised top and
                                the derivative, with their figures written to
                                ``runs/signoff.csv``; the grade's sign-off was
                                killed (below), and the derivative's own
                                checks failed in the views read-back
Record, grade again    1355403  ``signoff run signoff/trigger_engine_fast.toml
                                ... --record``, alone in the same clone and
                                build, after the record run's sign-off of
                                the grade was stopped by the kernel's
                                out-of-memory killer: SIGNOFF PASS, 29 of 29 items, in 4,622 s, with its figures written by --record.
CI                     bb1bc8d  ``.ci/run`` from a clean clone with an empty
                                home folder: 15 of 15 steps passed in 2,006 s
=====================  =======  =============================================

The grade's sign-off of the record run was killed 355 s in, after its
equivalence check, when a CI run started beside the two sign-offs of the
grade and the derivative and the machine ran out of memory. The grade was
then signed off again alone, from the same layout. The release-bar run
(``make signoff RELEASE=1``) was not made in this release's session, so the
levels are signed off by the record run only.

2. Results
==========

The sign-off figures of the three levels that passed are listed below.

======================  ===========  ===========  ===========
Figure                  Base         Revised top  Compact
======================  ===========  ===========  ===========
Setup at SS             +44.48 ps    +44.48 ps    +62.27 ps
Hold at SS, FF          +34.70,      +34.70,      +35.27,
                        +12.20 ps    +12.20 ps    +12.55 ps
Shift mode setup        +573.7 ps    +573.1 ps    +564.0 ps
Port skew               21.6 ps      21.6 ps      26.1 ps
Clock-pin slew at TT    46.0 ps      46.0 ps      31.9 ps
Static IR drop          0.63%        0.63%        0.97%
Power, workload at TT   95.9 mW      96.0 mW      96.0 mW
Utilization, routed     57.3%        57.3%        67.7%
Cells placed            66,961       66,983       71,173
ECO cells added, moved  \-           22, 148      \-
Wirelength              847,490 um   856,684 um   874,318 um
Mutants, all, control   29, 19       29, 19       29, 19
======================  ===========  ===========  ===========

The revised top's new goal on cells added or moved gave 170 against the
ceiling of 2,500. The worst setup paths are counter bank 4's accumulate on
the base and the revised top (+44.48 ps) and, on the derivative, the
command register into a receive candidate of the walker (+62.27 ps). The
final DEFs of the record run are those of the development build (run
repair_layout), stage by stage the same figures.

3. Failures
===========

The grade's sign-off stopped 355 s in, after its equivalence check: the
kernel's out-of-memory killer ended it when a CI run started beside the
sign-offs of the grade and the derivative (47 GB). It was started again
alone in the same clone, with the same layout, and wrote its figures with
``--record``: SIGNOFF PASS, 29 of 29 items, in 4,622 s, with its figures written by --record.

The derivative's own checks passed every floorplan, scan and comparison
check, and the views read-back checked its abstract view (LEF size, pins,
edges), but failed its timing part. The model's slack of every input group
was 33.8 to 34.2 ps above the flat block's on the views' parasitics, and of
every output group 16.1 to 16.2 ps below, over the check's 10 ps:
::

   FAIL command_in: model slack 191.4 ps (+0.0 ps credit) is +34.2 ps from
     the flat 157.2 ps, over 10 ps
   FAIL launch_out: model slack 168.8 ps (+17.5 ps credit) is -16.2 ps from
     the flat 202.5 ps, over 10 ps
   VIEWS CHECK FAIL (timing)

The offsets are the same in every group, which points at the clock's
latency in the model against the flat block's propagated tree rather than
at one port. The cause was not found in this session, and the derivative's
views are not released as checked. The revised top's views passed the
same check in the same run.

4. Not Run
==========

The release-bar run (``make signoff RELEASE=1``) was not made, so the
levels are signed off by the record run only. The hand-off views of the
base and of the grade were not written or read back.
