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
Release                9fc2d69  ``make signoff RELEASE=1 LEVELS="arm-base
                                arm-eco fast compact"`` from a new clean
                                clone with an empty build and home folder:
                                12 of 12 steps passed in 203 minutes,
                                SIGNOFF PASS at all four levels (30 of 30
                                items each, the record comparison included)
                                and every own check passing
CI                     fde4a4d  ``.ci/run`` from a clean clone with an empty
                                home folder: 15 of 15 steps passed in 1,969 s
Views                  fde4a4d  ``make arm-base-views arm-eco-views
                                fast-views compact-views`` in the release
                                run's clone and build: VIEWS CHECK PASS at
                                all four levels (table below)
=====================  =======  =============================================

The grade's sign-off of the record run was killed 355 s in, after its
equivalence check, when a CI run started beside the two sign-offs of the
grade and the derivative and the machine ran out of memory. The grade was
then signed off again alone, from the same layout. The release-bar run's
summary is shown below.
::

   arm-base-signoff     PASS  SIGNOFF PASS trigger_engine_arm: 30 passed
   arm-eco-signoff      PASS  SIGNOFF PASS trigger_engine_eco_arm: 30 passed
   fast-signoff         PASS  SIGNOFF PASS trigger_engine_fast: 30 passed
   compact-signoff      PASS  SIGNOFF PASS trigger_engine_compact: 30 passed
   arm-base-checks      PASS
   arm-eco-checks       PASS
   fast-checks          PASS
   compact-checks       PASS
   12 passed, 0 failed

The four layout steps passed as well, and each sign-off gave antenna,
rebuilt, levels and faults as not applicable. The release-bar run was made
on 9fc2d69, which holds the record's rows and the fix of the
views read-back (section 3), and it ran alone on the machine. Its final
DEFs are byte for byte those of the record run at all four levels, and its
sign-off figures are the record's.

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

The derivative's own checks in the record run passed every floorplan,
scan and comparison check, and the views read-back checked its abstract
view (LEF size, pins, edges), but failed its timing part. The model's slack
of every input group was 33.8 to 34.2 ps above the flat block's on the
views' parasitics, and of every output group 16.1 to 16.2 ps below, over
the check's 10 ps:
::

   FAIL command_in: model slack 191.4 ps (+0.0 ps credit) is +34.2 ps from
     the flat 157.2 ps, over 10 ps
   FAIL launch_out: model slack 168.8 ps (+17.5 ps credit) is -16.2 ps from
     the flat 202.5 ps, over 10 ps
   VIEWS CHECK FAIL (timing)

The constraints choose the register from which the port budgets count by
its clock arrival. The read-back's flat block read the constraints before
the views' parasitics, so its budgets counted from the register chosen on
unextracted timing (a descriptor register of entry 18, 419.0 ps late at
SS), while its latency line, taken after the parasitics, named the
register that sign-off chooses (a stage operand register of bank 3,
394.1 ps late), and the model's top was set from that line. On the revised
top the two registers lie a few picoseconds apart, so its check passed.
Commit 9fc2d69 reads the parasitics first. On the record run's views the
derivative's groups then agree within 5.6 to 9.3 ps and the revised top's
within 2.6 to 3.9 ps.

The views of the base and of the grade were then written and read back
(``arm-base-views`` and ``fast-views``, 7e48c23 and 3e5e179, the base
against its own pin plan with the launch port on the east edge). The grade
passed. The base's ``launch_out`` failed at -11.5 ps: the model's worst
port was ``launch_valid`` at 366.1 ps, and the flat block's worst was
``launch_data[72]`` at 395.6 ps with 17.9 ps of reconvergence credit,
while the flat path of ``launch_valid`` (399.8 ps) takes 35.6 ps of credit,
since its register shares the tree with the reference register down to
the ninth level. The model has no credit, so the check compared two
ports. Commit 77461a1 takes as a group's flat path the one of least slack
without its credit. With it the base's ``launch_out`` compares
``launch_valid`` on both sides, 2.0 ps apart. The views check's eight
planted faults are caught with both changes (``make test-views-check`` in
the record run's clone and build).

4. Views Read-Back
==================

The views of the four levels, written from the release-bar run's layouts
and read back with the check of fde4a4d, are listed below. Each figure is
the model's slack, with the flat path's reconvergence credit added, less
the flat block's, on the views' SS parasitics (tolerance 10 ps), and last
the model's output slacks against the sign-off's (from -50 to +10 ps).

===================  ========  ===========  ========  ==============
Group                Base      Revised top  Grade     Compact
===================  ========  ===========  ========  ==============
``command_in``       +3.2      +3.9         +2.8      +9.3
``command_out``      +1.9      +2.6         +1.6      +5.7
``event_in``         +3.2      +3.9         +2.8      +9.3
``event_ready_out``  +2.1      +2.7         +1.6      +5.6
``launch_out``       +2.0      +2.9         +1.5      +5.6
``launch_ready_in``  -0.2      +3.9         +2.7      +8.9
Against sign-off     -12.4 to  -34.4 to     -37.0 to  -19.4 to -48.1
                     -38.2     -37.5        -41.2
===================  ========  ===========  ========  ==============

The derivative's input groups come within 0.7 ps of the tolerance. Its
worst input paths end at registers clocked 9 ps before the reference
register, and the one-instance top gives every register the reference's
clock, so the model reads that much better.

5. Not Run
==========

The release-bar run's own checks read back the views of the revised top
and of the derivative with the read-back of 9fc2d69. The read-back of the
base and of the grade, and the change of 77461a1, came after that run, and
were run on its views (section 4), not within a release-bar run.

6. Interface Corrections
========================

Issue 43 reported two statements of the Interface Specification that tests
at the ports of the release 1.7 RTL found false. Both were corrected in the
documents alone (a3efc59, b19b7be). No RTL, test or layout changed, and no
run was made for them here.

Section 4.3 said that ``cmd_ready`` is high again 2 edges after an ``ARM``
that the walker takes at once. The issue's trials found that a ``DISARM``
offered from the edge after such an ``ARM`` transfers 3 edges after it and
never 2, at 32 and 16 entries, and that behind a queued walk a forced
``ARM`` lets the next command transfer ``WRITE_WAIT`` + 3 edges after it
(``WRITE_WAIT`` 2, 6 and 12). The item now says that the next command is
transferred 3 cycles after the ``ARM`` when the walker takes it at once,
and at most ``WRITE_WAIT`` + 3 cycles after it otherwise.

Section 8 let the rates hold whenever every probe finds an idle cycle of
its bank. Each side issues at most one probe a cycle (section 7.2), so two
send probes whose banks are idle in the same single cycle cannot both take
it. In the issue's case the older one put 6 cycles after that cycle, the
younger waited until it was forced and put 55 cycles after it, and
``BANK_CONFLICTS`` read 1. The condition now asks for an idle cycle of the
probe's bank in which its side issues no other probe. The comment of bench
section 2902, which gave the old condition as its premise, states the new
one.

The bench's own bound on the command after an ``ARM`` is ``WRITE_WAIT`` +
10 cycles, and no section checks the 3 cycles after an ``ARM`` taken at
once. Both are listed in the README.
