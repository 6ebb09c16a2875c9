==================================================
Run release_1_6: Release of the Compact Derivative
==================================================

1. Runs
=======

Release 1.6 built the compact derivative, both 1.4 levels and the 1 GHz
grade from clean clones and signed them off twice. Each clone stood beside
the locked limits, so the lock check ran too, and each run started with an
empty build folder and an empty home folder. The 1.3 base and revised top
were built on the way, as the frozen start of the 1.4 base and the
references of its floorplan comparison.

The runs are listed below.

====================  =======  ==============================================
Run                   Commit   Command and result
====================  =======  ==============================================
Record                86ea944  ``make signoff RECORD=1 LEVELS="arm-base
                               arm-eco fast compact"``, 66 minutes (3,984
                               s): 12 of 12 steps passed, SIGNOFF PASS at
                               all four levels with their figures written
                               to ``runs/signoff.csv``, and every level's
                               own checks passed, the views read-back of the
                               revised top and of the derivative among them
Release bars          81acd36  ``make signoff RELEASE=1 LEVELS="arm-base
                               arm-eco fast compact"``, 68 minutes (4,089
                               s): 12 of 12 steps passed, SIGNOFF PASS at
                               all four levels with the lock and the record
                               check passed (16 of 16 figures of the
                               derivative within the record), and every
                               level's own checks passed
====================  =======  ==============================================

Commit 30d47e7 adds the record's rows to 86ea944. The commits between
86ea944 and 81acd36 change run records and the views read-back's default
sign-off folder, which the release steps do not use. The earlier levels'
rows are the same as before, and the derivative's are new.

A first release-bar run, on 30d47e7 from its own clean clone, built every
layout and passed all four sign-offs (SIGNOFF PASS, 30 checks each), but
its checks of the revised top failed when the machine's disk filled while
they built the 1.3 revised top, the reference of that level's floorplan
comparison: the database could not be written. That run was stopped. The
record run's build and older development sign-off folders were deleted,
which left 50 GB free, and the release-bar run above was made again from a
new clean clone. Its summary and the record run's are the same, apart from
the record check, which the release run passes where the record run writes
it. The summary of the record run is below.
::

   arm-base-layout      PASS
   arm-eco-layout       PASS
   fast-layout          PASS
   compact-layout       PASS
   arm-base-signoff     PASS  SIGNOFF PASS trigger_engine_arm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   arm-eco-signoff      PASS  SIGNOFF PASS trigger_engine_eco_arm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   fast-signoff         PASS  SIGNOFF PASS trigger_engine_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   compact-signoff      PASS  SIGNOFF PASS trigger_engine_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   arm-base-checks      PASS
   arm-eco-checks       PASS
   fast-checks          PASS
   compact-checks       PASS
   12 passed, 0 failed

2. Unchanged Levels
===================

The final DEFs were compared by SHA-256 with those of run release_1_5, and
the derivative's with the development build's (run compact_layout). All are
byte for byte the same, as listed below.

======================================  ==================  ==================
Final DEF                               Run release_1_5     Record and release
======================================  ==================  ==================
``arm_base`` (1.4 base's flow)          bffc1e568c257b3e    bffc1e568c257b3e
``trigger_engine_arm``                  3d832b821ba829d7    3d832b821ba829d7
``trigger_engine_eco_arm``              2f960e503e336ec2    2f960e503e336ec2
``put_base`` (1.3 base's flow)          4d4ce9a4b8695390    4d4ce9a4b8695390
``trigger_engine_put``                  ce4a4556e12c7374    ce4a4556e12c7374
``trigger_engine_fast``                 219c0f6aa46b3c25    219c0f6aa46b3c25
``fast_flow`` (grade's flow)            \-                  f3eddbbfc2522401
``compact_flow`` (derivative's flow)    \-                  e87910f02d18b32e
``trigger_engine_compact``              \-                  95578b82eae5abad
======================================  ==================  ==================

The first 16 hexadecimal digits are given. The floorplan script's stage
ran again in the development build after its edits and wrote the same
databases, so no later stage of the earlier levels ran again.

3. Figures
==========

Both runs gave the derivative's figures of its development sign-off (run
compact_layout), and the other levels' figures of run release_1_5. The
timing check's corner lines of the derivative in the record run are listed
below, and the release run gave the same.
::

   trigger_engine_compact
     PASS  setup/func/SS    0.070188 ns, u_ring_bridge.access_address[7]$_DFFE_PP_/QN to u_status_registers.launches[31]$_DFF_P_/D
     PASS  hold/func/SS     0.035513 ns, u_update_bus.recv_return_value[47]$_DFF_P_/QN to u_update_bus.bus0_value[29]$_DFF_P_/SI
     PASS  setup/func/TT    0.29412 ns, scan_in[6] to u_trigger_table.g_entry[7].u_entry.recv_limit[23]$_DFF_P_/SI
     PASS  hold/func/TT     0.021337 ns, u_update_bus.recv_return_value[47]$_DFF_P_/QN to u_update_bus.bus0_value[29]$_DFF_P_/SI
     PASS  setup/func/FF    0.34556 ns, tx_event_data[22] to u_event_intake.main_data[22]$_DFFE_PP_/D
     PASS  hold/func/FF     0.012583 ns, g_bank[6].u_bank.stage_operand[5]$_DFF_P_/QN to g_bank[6].u_bank.stage_operand[13]$_DFF_P_/SI
     PASS  setup/shift/SS   0.58801 ns, rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
     PASS  setup/shift/FF   0.7552 ns, rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D

The other lines of the derivative's record run are below.
::

   frozen   PASS  pin_order          0 changes
   mutants  PASS  all                96.667 % (at least 85), 29 of 30 caught
   mutants  PASS  control            95 % (at least 70), 19 of 20 caught
   coverage PASS  lines              100 % (at least 90), 583 of 583 covered
   coverage PASS  branches           100 % (at least 90), 242 of 242 covered
   clocks   PASS  slew/func/TT       33.056 ps (at most 60), 0 of 9001 pins over
   clocks   PASS  port_skew/func/SS/clk 0.017916 ns (at most 0.058824)
   lock     PASS  files              0 of 24 locked files are missing or changed

The project's own checks on the derivative in the record run: scan shift of
all 16 chains, reset X on the RTL and the final netlist, the Vt mix (SLVT
9.22%), the clock tree (every tree pin 38.1 ps at TT, 54.4 ps at SS), the
floorplan and scan targets of its slot (aspect 1.375, utilization 62.3%),
the floorplan comparison with the revised top and its two planted faults
all passed. The spare report gives 85 clusters with 1,297 cells, and every
logic cell within 18.4 um of a cluster, the median 8.0 um.

The views read-back ran on the views that the checks wrote in each run. It
passed on both levels, with the model's output slack against the
sign-off's as listed below (ps).

======================  =====================  =====================
Group                   Compact derivative     1.4 revised top
======================  =====================  =====================
Command out             478.0 against 514.4    401.6 against 440.6
Event ready out         442.2 against 479.3    425.9 against 455.1
Launch out              243.5 against 283.6    165.9 against 193.9
======================  =====================  =====================

4. Not Run
==========

The hand-off views of the 1.4 base and of the grade were not read back.
The derivative's and the revised top's were written by the checks of each
run, from that run's final DEF, and read by the project's one-instance top
only.
