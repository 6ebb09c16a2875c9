=================================================
Run release_1_5: Release of the 1 GHz Grade
=================================================

1. Runs
=======

Release 1.5 built the 1 GHz grade and both 1.4 levels from clean clones and
signed them off twice. Each clone stood beside the locked limits, so the
lock check ran too. The 1.3 base and revised top were built on the way, as
the frozen start of the 1.4 base and the references of its floorplan
comparison.

The runs are listed below.

====================  =======  ==============================================
Run                   Commit   Command and result
====================  =======  ==============================================
Record                6cb3934  ``make signoff RECORD=1 LEVELS="arm-base
                               arm-eco fast"``, 61 minutes (3,682 s): 9 of 9
                               steps passed, SIGNOFF PASS at all three
                               levels with their figures written to
                               ``runs/signoff.csv``, and every level's own
                               checks passed
Release bars          d5e55de  ``make signoff RELEASE=1 LEVELS="arm-base
                               arm-eco fast"``, 64 minutes (3,850 s): 9 of
                               9 steps passed, SIGNOFF PASS at all three
                               levels with the lock and the record check
                               passed (18 of 18 figures of the grade within
                               the record), and every level's own checks
                               passed
====================  =======  ==============================================

Commit d5e55de adds the record's rows to 6cb3934. The 1.4 levels' rows are
the same as before, and the grade's are new. The summary of the record run
is below.
::

   arm-base-layout      PASS
   arm-eco-layout       PASS
   fast-layout          PASS
   arm-base-signoff     PASS  SIGNOFF PASS trigger_engine_arm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   arm-eco-signoff      PASS  SIGNOFF PASS trigger_engine_eco_arm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   fast-signoff         PASS  SIGNOFF PASS trigger_engine_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   arm-base-checks      PASS
   arm-eco-checks       PASS
   fast-checks          PASS
   9 passed, 0 failed

2. Unchanged 1.4 Levels
=======================

The final DEFs of both runs were compared with those of run release_1_4's
release build by SHA-256, and are byte for byte the same, as listed below.
The grade's are the same in both runs and byte for byte those of the
development build.

======================================  ==================  ==================
Final DEF                               Run release_1_4     This record run
======================================  ==================  ==================
``arm_base`` (1.4 base's flow)          bffc1e568c257b3e    bffc1e568c257b3e
``trigger_engine_arm``                  3d832b821ba829d7    3d832b821ba829d7
``trigger_engine_eco_arm``              2f960e503e336ec2    2f960e503e336ec2
``put_base`` (1.3 base's flow)          4d4ce9a4b8695390    4d4ce9a4b8695390
``trigger_engine_put``                  ce4a4556e12c7374    ce4a4556e12c7374
``trigger_engine_fast``                 \-                  219c0f6aa46b3c25
======================================  ==================  ==================

The first 16 hexadecimal digits are given. The 1.3 revised top was not
built, since no level of these runs starts from it.

3. Figures
==========

Both runs gave the grade's figures of its development sign-off (run
fast_layout), and the 1.4 levels' figures of run release_1_4. The timing
check's corner lines of the grade in the record run are listed below, and
the release run gave the same.
::

   trigger_engine_fast
     PASS  setup/func/SS    0.020895 ns, u_descriptor_store.g_ram[3].u_trigger_ram.u_macro/rd_out[48] to u_trigger_table.g_entry[10].u_entry.fired$_DFFE_PP_/D
     PASS  hold/func/SS     0.037523 ns, ring_in_valid to u_ring_node.ring_out_valid$_DFF_P_/D
     PASS  setup/func/TT    0.20234 ns, u_descriptor_store.g_ram[0].u_trigger_ram.u_macro/rd_out[48] to u_trigger_table.g_entry[26].u_entry.send_owed$_DFF_P_/D
     PASS  hold/func/TT     0.021808 ns, u_update_bus.bus1_value[19]$_DFF_P_/QN to u_update_bus.bus1_value[32]$_DFF_P_/SI
     PASS  setup/func/FF    0.25916 ns, rx_event_data[22] to u_event_intake.main_data[54]$_DFFE_PP_/D
     PASS  hold/func/FF     0.013545 ns, g_bank[2].u_bank.writeback_value[20]$_DFF_P_/QN to g_bank[2].u_bank.writeback_value[17]$_DFF_P_/SI
     PASS  setup/shift/SS   0.53041 ns, rst_n to u_core_reset_ring.u_sync.stage[0]$_DFF_P_/D
     PASS  setup/shift/FF   0.7272 ns, rst_n to u_core_reset_ring.u_sync.stage[0]$_DFF_P_/D

The other lines of the grade's record run are below.
::

   frozen   PASS  pins               0 changes
   frozen   PASS  pin_order          0 changes
   frozen   PASS  outline            0 changes
   mutants  PASS  all                96.667 % (at least 85), 29 of 30 caught
   mutants  PASS  control            95 % (at least 70), 19 of 20 caught
   coverage PASS  lines              100 % (at least 90), 583 of 583 covered
   coverage PASS  branches           100 % (at least 90), 242 of 242 covered
   clocks   PASS  slew/func/TT       34.109 ps (at most 60), 0 of 9001 pins over
   clocks   PASS  port_skew/func/SS/clk 0.020414 ns (at most 0.05), 0 of 466 port registers over
   lock     PASS  files              0 of 23 locked files are missing or changed

The project's own checks on the grade in the record run: scan shift of all
16 chains, reset X on the RTL and the final netlist, the Vt mix (SLVT
23.51%), the clock tree (every tree pin 51.5 ps at TT, 71.0 ps at SS, the
worst at counter bank 5's read gate), the floorplan and scan targets, and
the floorplan comparison with the 1.4 revised top all passed. The spare
report gives 91 clusters with 1,388 cells, and every logic cell within
20.9 um of a cluster, the median 8.0 um.

4. Hand-off and Not Run
=======================

``make fast-handoff`` wrote the grade's views on the development build,
whose final DEF equals these runs'. Its notes found the period of 1,000 ps
and every core budget in the written constraints. No top level read them.
The read tree's proof (``make fast-rtl-equiv FAST_READ_TREE=1``) ran on the
development build with the patch in place under its first name, before it
was renamed, and was not run again.

5. Continuous Integration
=========================

``.ci/run`` on a clean clone of commit 402ea8f, with an empty HOME, passed
14 of 14 steps in 946 seconds, among them ``--early`` of the grade on its
synthesized netlist (60 s). The same on commit 80f99d7, which adds the runs'
records and documents to the release run's commit, passed 14 of 14 in 853
seconds. The early runs of every earlier level that CI ran in release 1.4
stay, and none was dropped.
