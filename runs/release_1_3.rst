==========================================
Run release_1_3: Release of the 1.3 Levels
==========================================

1. Runs
=======

Release 1.3 built both of its levels from clean clones and signed them off
twice. Each clone stood beside the locked limits, so the lock check ran
too. No step of an earlier level changed in this release: against release
1.2's commit e63ae54, the flow, ECO, walker and spare stages, constraints,
RTL and their configurations are unchanged, and the Makefile's one new
input (``GEOMETRY_NETLIST``) defaults to the netlist that it read before.
The earlier levels were therefore not run again. Their spare levels were
rebuilt on the development build after the late-select stage's change to
the held routing script was taken back, and their final DEFs and netlists
came out byte for byte as before. The 1.2 base and revised top were built on the way, as the
frozen start of the 1.3 base and the references of the floorplan
comparison.

====================  =======  ==============================================
Run                   Commit   Command and result
====================  =======  ==============================================
Record                4232f47  ``make signoff RECORD=1 LEVELS="put-base
                               put-eco"``, 52 minutes: 6 of 6 steps passed,
                               both sign-off runs SIGNOFF PASS, and their
                               figures written to ``runs/signoff.csv``
Release bars          db2c901  ``make signoff RELEASE=1 LEVELS="put-base
                               put-eco"``, 49 minutes: 6 of 6 steps passed,
                               both sign-off runs SIGNOFF PASS with the
                               lock and the record check (18 of 18 items
                               at each level) passed
====================  =======  ==============================================

Commit db2c901 adds the record's rows and documents to 4232f47 and changes
no step. The summary of the release run is below.
::

   put-base-layout      PASS
   put-eco-layout       PASS
   put-base-signoff     PASS  SIGNOFF PASS trigger_engine_put: 30 passed; not applicable: antenna, rebuilt, levels, faults
   put-eco-signoff      PASS  SIGNOFF PASS trigger_engine_eco_put: 30 passed; not applicable: antenna, rebuilt, levels, faults
   put-base-checks      PASS
   put-eco-checks       PASS
   6 passed, 0 failed

Lines of the revised top's record report::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  frozen       5 of 5 items passed, 258 s
           note: pins: frozen.except allows 146 changes
   PASS  slack        36 of 36 items passed, 361 s
   PASS  drc          3 of 3 items passed, 1403 s
           note: the deck ran on 128 of the die's 640 windows; --seed draws others

2. Figures
==========

The sign-off figures of both levels are those of the release's table in the
Trigger Engine Release Notes and
equal those of the development runs of run put_layout. The base's frozen
check passed against the final DEF of the 1.2 base on pins, pin order and
outline, and the revised top's against the 1.3 base on logic, pins (the
146 launch pins excepted), outline and clock tree. Both equivalence checks
proved the final netlist equal to the resynthesized 1.2 RTL, and the RTL
check compared it with the 1.2 RTL. The sign-off command's DRC ran its
deck on 128 of the die's 640 windows, as it does for every level.

The project's own checks passed on both layouts in both runs, as listed
below (record run; the release run gave the same).

======================  ==============  ==============
Check                   1.3 base        1.3 ECO
======================  ==============  ==============
Scan shift, 16 chains   pass            pass
Reset X, netlist        pass            pass
Reset X, RTL            pass (1.2)      \-
Clock-tree slew at TT   54.0 ps         54.0 ps
SLVT share              7.92%           7.92%
Floorplan and scan      pass, 23 spare  pass (ECO
targets                 flops on none   pins), the same
Floorplan against 1.2   equal to the    equal to the
                        1.2 base        1.2 revised top
Comparison's faults     5 of 5 caught   \-
======================  ==============  ==============

3. Hand-off and Not Run
=======================

``make put-base-handoff put-eco-handoff`` wrote the views of both 1.3
levels on the development build, whose layouts equal those of these runs
(both final DEFs of the record run have the development build's content).
No top level read them. Global routing of the 1.3 base left 4 gcell edges
over capacity before detailed routing (``signoff/pending``,
``global_route_overflow``).

4. Continuous Integration
=========================

``.ci/run`` on a clean clone of commit 1840e5f, with an empty HOME, passed
13 of 13 steps in 780 seconds, among them the source checks of the 1.2 copy
and ``--early`` of both 1.3 levels on the 1.2 RTL's netlist. The same on
commit f4cb2ae, after the release run, passed 13 of 13 in 1,002 seconds,
and on commit 4a4e606 13 of 13 in 926 seconds.

5. Timing Corner Lines
======================

Setup and hold at SS both round to +33.5 ps at both levels, so the tables of
this record and of run put_layout give the same figure twice. They are two
paths with two slacks, as the sign-off command's slack check of the record
run shows (``report.json`` of each level, check ``slack``, func and shift
at every corner). Setup at SS is +33.49 ps on the update bus to entry 16's
fired flag, and hold at SS is +33.51 ps on the scan input of a ring bridge
register. The tables were right to the tenth and now give the hundredth.
The lines of the base are listed below::

   PASS  setup/func/SS    0.033491 ns, u_update_bus.bus0_value[2]$_DFF_P_/QN to u_trigger_table.g_entry[16].u_entry.fired$_DFFE_PP_/D
   PASS  hold/func/SS     0.033513 ns, u_ring_bridge.held_read_data[30]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
   PASS  setup/func/TT    0.31091 ns, u_descriptor_store.g_ram[0].u_trigger_ram.u_macro/rd_out[50] to u_trigger_table.g_entry[1].u_entry.send_owed$_DFF_P_/D
   PASS  hold/func/TT     0.020635 ns, u_command_intake.wait_count[4]$_DFFE_PP_/QN to u_command_intake.wait_count[5]$_DFFE_PP_/SI
   PASS  setup/func/FF    0.40378 ns, launch_ready to u_launch_unit.credits_used[2]$_DFF_P_/D
   PASS  hold/func/FF     0.012938 ns, u_command_intake.main_data[141]$_DFFE_PP_/QN to u_command_intake.main_data[138]$_DFFE_PP_/SI
   PASS  setup/shift/SS   0.57142 ns, rst_n to u_core_reset_ring.u_sync.stage[0]$_DFF_P_/D
   PASS  hold/shift/SS    0.033513 ns, u_ring_bridge.held_read_data[30]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
   PASS  setup/shift/TT   0.68231 ns, rst_n to u_core_reset_ring.u_sync.stage[0]$_DFF_P_/D
   PASS  hold/shift/TT    0.020635 ns, u_command_intake.wait_count[4]$_DFFE_PP_/QN to u_command_intake.wait_count[5]$_DFFE_PP_/SI
   PASS  setup/shift/FF   0.74401 ns, rst_n to u_core_reset_ring.u_sync.stage[0]$_DFF_P_/D
   PASS  hold/shift/FF    0.012938 ns, u_command_intake.main_data[141]$_DFFE_PP_/QN to u_command_intake.main_data[138]$_DFFE_PP_/SI

The lines of the revised top are listed below::

   PASS  setup/func/SS    0.033489 ns, u_update_bus.bus0_value[2]$_DFF_P_/QN to u_trigger_table.g_entry[16].u_entry.fired$_DFFE_PP_/D
   PASS  hold/func/SS     0.033513 ns, u_ring_bridge.held_read_data[30]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
   PASS  setup/func/TT    0.29249 ns, rx_event_data[1] to u_event_intake.main_data[33]$_DFFE_PP_/D
   PASS  hold/func/TT     0.020635 ns, u_command_intake.wait_count[4]$_DFFE_PP_/QN to u_command_intake.wait_count[5]$_DFFE_PP_/SI
   PASS  setup/func/FF    0.34024 ns, rx_event_data[1] to u_event_intake.main_data[33]$_DFFE_PP_/D
   PASS  hold/func/FF     0.012938 ns, u_command_intake.main_data[141]$_DFFE_PP_/QN to u_command_intake.main_data[138]$_DFFE_PP_/SI
   PASS  setup/shift/SS   0.5698 ns, rst_n to u_core_reset_ring.u_sync.stage[0]$_DFF_P_/D
   PASS  hold/shift/SS    0.033513 ns, u_ring_bridge.held_read_data[30]$_DFFE_PP_/QN to u_ring_bridge.access_address[7]$_DFFE_PP_/SI
   PASS  setup/shift/TT   0.6825 ns, rst_n to u_core_reset_ring.u_sync.stage[0]$_DFF_P_/D
   PASS  hold/shift/TT    0.020635 ns, u_command_intake.wait_count[4]$_DFFE_PP_/QN to u_command_intake.wait_count[5]$_DFFE_PP_/SI
   PASS  setup/shift/FF   0.74324 ns, rst_n to u_core_reset_ring.u_sync.stage[0]$_DFF_P_/D
   PASS  hold/shift/FF    0.012938 ns, u_command_intake.main_data[141]$_DFFE_PP_/QN to u_command_intake.main_data[138]$_DFFE_PP_/SI
