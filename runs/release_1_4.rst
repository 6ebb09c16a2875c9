==========================================
Run release_1_4: Release of the 1.4 Levels
==========================================

1. Runs
=======

Release 1.4 built both of its levels from clean clones and signed them off
twice. Each clone stood beside the locked limits, so the lock check ran
too. No step of an earlier level changed in this release, apart from the
floorplan's committed outline, whose geometry is byte for byte the earlier
one (release 1.4's closed items in the Trigger Engine Release Notes), so
the earlier levels were not run again.
The 1.3 base and revised top were built on the way, as the frozen start of
the 1.4 base and the references of the floorplan comparison, and their
final DEFs came out byte for byte those of run release_1_3.

The runs are listed below.

====================  =======  ==============================================
Run                   Commit   Command and result
====================  =======  ==============================================
Record                4e7ce60  ``make signoff RECORD=1 LEVELS="arm-base
                               arm-eco"``, 39 minutes: both layouts and both
                               sign-off runs passed, SIGNOFF PASS with their
                               figures written to ``runs/signoff.csv``; both
                               levels' own checks failed (below)
Record's own checks   8f18bf4  ``make arm-base-checks arm-eco-checks`` in
                               the record run's clone and build, after the
                               fix: both passed
Release bars          21630d7  ``make signoff RELEASE=1 LEVELS="arm-base
                               arm-eco"``, 41 minutes: 6 of 6 steps passed,
                               both sign-off runs SIGNOFF PASS with the lock
                               and the record check (18 of 18 items at each
                               level) passed, and both levels' own checks
                               passed
====================  =======  ==============================================

Commit 21630d7 adds the record's rows and the fix below to 4e7ce60. The
summary of the release run is below.
::

   arm-base-layout      PASS
   arm-eco-layout       PASS
   arm-base-signoff     PASS  SIGNOFF PASS trigger_engine_arm: 30 passed; not applicable: antenna, rebuilt, levels, faults
   arm-eco-signoff      PASS  SIGNOFF PASS trigger_engine_eco_arm: 30 passed; not applicable: antenna, rebuilt, levels, faults
   arm-base-checks      PASS
   arm-eco-checks       PASS
   6 passed, 0 failed

The record run's own checks failed at both levels before any check ran:
::

   make[3]: *** No rule to make target
     'build/trigger_engine/results/2_floorplan.def', needed by
     'check-floorplan'.

The floorplan check held each placed layout to the 1.0 base's floorplan
DEF, which the earlier releases built on the way and a run of the arm
levels alone does not. Commit 8f18bf4 gives the check the 1.4 base's own
floorplan (``FLOORPLAN_DEF``), whose geometry is the same committed one,
and changes no layout, sign-off configuration or figure. The checks then
ran in the record run's build and passed. A first form of the fix named the
1.4 base's results folder as ``RESULTS`` for the checks' sub-make, which
passed it on to the 1.3 base's flow and wrote stages of that flow into the
development build's ``build/arm_base``. It was stopped, and the development
build's flow then reran no stage, because every stage's output had the
content of its inputs' hashes.

2. Figures
==========

Both runs gave the figures of run arm_layout, and the final DEFs of both
levels are byte for byte those of the development build. The record run's
figures that changed from the development runs are the mutant check's,
after bench section 2815 was added: 29 of 30 mutants over all modules and
19 of 20 in control logic, against 29 and 18. The timing check's corner
lines of the record run are listed below.
::

   trigger_engine_arm
     PASS  setup/func/SS    0.061297 ns, g_bank[6].u_bank.result_address[2]$_DFF_P_/QN to g_bank[6].u_bank.result_value[47]$_DFF_P_/D
     PASS  hold/func/SS     0.03477 ns, u_ring_bridge.held_read_data[27]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
     PASS  setup/func/TT    0.29559 ns, launch_ready to u_launch_unit.head[138]$_DFFE_PP_/D
     PASS  hold/func/TT     0.020974 ns, u_status_registers.probe_wait[2]$_DFFE_PP_/QN to u_status_registers.probe_wait[5]$_DFFE_PP_/SI
     PASS  setup/func/FF    0.37231 ns, launch_ready to u_launch_unit.head[138]$_DFFE_PP_/D
     PASS  hold/func/FF     0.012827 ns, u_ring_bridge.held_read_data[27]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
     PASS  setup/shift/SS   0.53605 ns, rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
     PASS  hold/shift/SS    0.03477 ns, u_ring_bridge.held_read_data[27]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
     PASS  setup/shift/TT   0.66068 ns, rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
     PASS  hold/shift/TT    0.020974 ns, u_status_registers.probe_wait[2]$_DFFE_PP_/QN to u_status_registers.probe_wait[5]$_DFFE_PP_/SI
     PASS  setup/shift/FF   0.7326 ns, rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
     PASS  hold/shift/FF    0.012827 ns, u_ring_bridge.held_read_data[27]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
   trigger_engine_eco_arm
     PASS  setup/func/SS    0.061297 ns, g_bank[6].u_bank.result_address[2]$_DFF_P_/QN to g_bank[6].u_bank.result_value[47]$_DFF_P_/D
     PASS  hold/func/SS     0.03477 ns, u_ring_bridge.held_read_data[27]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
     PASS  setup/func/TT    0.26759 ns, launch_ready to u_launch_unit.head[138]$_DFFE_PP_/D
     PASS  hold/func/TT     0.020974 ns, u_status_registers.probe_wait[2]$_DFFE_PP_/QN to u_status_registers.probe_wait[5]$_DFFE_PP_/SI
     PASS  setup/func/FF    0.34801 ns, launch_ready to u_launch_unit.head[138]$_DFFE_PP_/D
     PASS  hold/func/FF     0.012827 ns, u_ring_bridge.held_read_data[27]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
     PASS  setup/shift/SS   0.53512 ns, rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
     PASS  hold/shift/SS    0.03477 ns, u_ring_bridge.held_read_data[27]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
     PASS  setup/shift/TT   0.66054 ns, rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
     PASS  hold/shift/TT    0.020974 ns, u_status_registers.probe_wait[2]$_DFFE_PP_/QN to u_status_registers.probe_wait[5]$_DFFE_PP_/SI
     PASS  setup/shift/FF   0.73257 ns, rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
     PASS  hold/shift/FF    0.012827 ns, u_ring_bridge.held_read_data[27]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI

3. Hand-off and Not Run
=======================

``make arm-base-handoff arm-eco-handoff`` wrote the views of both 1.4
levels, with the 1.4 RTL and testbench, on the development build, whose
layouts equal those of these runs. No top level read them.

4. Continuous Integration
=========================

``.ci/run`` on a clean clone of commit e3ba7b3, with an empty HOME, passed
13 of 13 steps in 899 seconds, among them the source checks of the 1.4
copy with coverage and mutants and ``--early`` of both 1.4 levels. The
same on commit 21630d7, the release run's, passed 13 of 13 in 1,102
seconds while the release run shared the machine, and on commit 52b06d2,
which adds documents only, 13 of 13 in 898 seconds. The early runs of the
1.1 and 1.2 levels left CI in this release.
