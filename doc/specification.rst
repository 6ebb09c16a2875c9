==============================
Trigger Engine Specification
==============================

1. Design
=========

The trigger engine runs the steps of a ring collective without the host. At
each ring step the completions of chunk k fire the put of chunk k+1. The
command processor writes descriptors, counter values and chain links, and
arms the head of a chain. The transmit and receive engines report
completions on two event ports, and each event adds its increment to one of
1,024 completion counters. Every updated counter value is broadcast to the
armed-trigger table, and an entry fires when both of its counters have
reached their thresholds. The fire sends the descriptor's put to the
transmit engine on the launch port, and the chain walker arms the
descriptor's successor in the same entry.

The block is flat, in ASAP7, with a core clock of 850 MHz. It holds 8 counter
SRAMs, 16 descriptor SRAMs and about 50,000 standard cells. The sign-off
level is ``trigger_engine``, and the revised top's ECO is the level
``trigger_engine_eco``. What is seen at the ports and registers is specified
in the Trigger Engine Interface Specification, which this document does not
repeat.

2. Targets
==========

The targets are listed below with the section that derives or measures them.

=================================  =========================================
Target                             Value
=================================  =========================================
Core clock                         1176.47 ps (850 MHz)
Core clock, 1 GHz grade            1000 ps, budgets in section 11
Ring clock                         10 ns, asynchronous to the core clock
Scan shift clock                   10 ns on both clocks
Setup corner                       SS, 0.63 V, 100 C, 5% OCV (10% on SRAMs)
Hold corners                       SS and FF
Uncertainty                        35 ps setup, 8 ps hold
Command port budget                470 ps in and out
Event port budget                  530 ps in (645 ps after the ECO)
Event ready budget                 530 ps out
Launch port budget                 470 ps out (590 ps after the ECO)
``launch_ready`` budget            470 ps in
Ring port budget                   4 ns in and out, on ``ring_clk``
Vt mix                             SLVT at most 32% of cells, LVT free
Static IR drop                     at most 3% per rail
Outline                            1.6:1 rectangle, 52% starting utilization
Outline, compact derivative        272.160 x 198.000 um, section 12
Routing layers                     M2 to M7, a third of M7 reserved
Updates                            two a cycle to different banks
Launches                           one a cycle
Event to put                       at most 8 cycles, 16 with a true
                                   conflict on a trigger-word SRAM
=================================  =========================================

All port budgets count from the mean clock arrival at the registers. The
port driver is ``BUFx4_ASAP7_75t_L`` and the load is 5 fF.

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

Two clocks run in the block. ``clk`` clocks every register except those of
the ring node, which are on ``ring_clk``. The clock enters at the middle of
the west edge. Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the
``clock_gate`` wrapper, with their test enable on ``scan_en``. They gate the
fields of each armed-trigger entry (loaded only at install), each counter
bank's pipeline, each SRAM clock pin and the status registers. The SRAM clock
pins join the register tree, so the SRAMs are not clocked ahead of the flops
that feed them.

3.2 Crossings
-------------

The ring node reaches the core's registers by a request and acknowledge
handshake with held data (the qualified scheme). The request toggle passes a
two-stage synchronizer into ``clk``, and the acknowledge toggle passes a
four-stage synchronizer into ``ring_clk``. The held request word is captured
two core cycles (2.35 ns) after its toggle can first be sampled, and the held
response word four ring cycles after its toggle. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 1 ns, below the shorter of those
windows, and by ``set_false_path -hold``.

3.3 Resets
----------

Each reset is asynchronous at its pin and passes a three-stage synchronizer of
each domain. The logic takes its reset one register after the third stage, and
the port ready flops are held while the third stage or that register is
asserted. A port therefore stops accepting one cycle before the logic behind
it enters reset and accepts again one cycle after it has left. The extra
register replaces the plan's tap on the second stage, because a synchronizer
stage must feed nothing but the next stage. Inside, every register is reset
synchronously, because no ASAP7 scan flop has an asynchronous reset.

The minimum low time of each reset is 8 rising edges of ``ring_clk``. It is
set by the crossing, whose two halves must both be cleared while each domain
is still in reset. The binding path is the ring domain clearing its request
toggle, listed below in ring edges after the pin falls.

==========================================  =============================
Step                                        ``ring_clk`` edges
==========================================  =============================
Reset passes the ring synchronizer          3 or 4
Ring logic reset register                   1
Ring logic register clears the toggle       1
Core sees the cleared toggle (2 stages)     under 1 (about 4 ns)
Margin                                      1
Minimum low time                            8
==========================================  =============================

The core side is far faster: it clears its acknowledge toggle about 6 ns
after the pin falls. The acknowledge passes four stages and a register into
the ring domain, two more than the core reset's three, so the ring node sees
a core reset before any acknowledge that the reset cleared.

After a core reset, a sweep writes zero to every counter in 128 cycles, all
banks at once, and the command and event ports stay not ready until it ends.

3.4 Modes
---------

There are two modes. In ``func``, ``scan_en`` is 0 by case analysis. In
``shift``, both clocks run at 10 ns and every port has a 4 ns budget.
``scan_en`` is timed there as an input of both clocks, so that its tree to
every scan flop and clock gate is checked, and a bound of one shift cycle
from its port replaces the 1 ns crossing bounds for it. The layout's own
constraints are the functional ones with ``scan_en`` left free, so that hold
is repaired on its tree.

4. Units
========

Each unit is one module in one file. The units are listed below in the order
in which they were built.

=================================  ==============================================
Unit                               Function
=================================  ==============================================
``trigger_table``,                 ENTRIES entries: descriptor, two counter
``trigger_entry``                  numbers and thresholds, next link, reached
                                   and fire flags, four comparators
``fire_picker``                    round-robin pick of one fired entry a cycle
``counter_bank`` (x8)              read, accumulate with bypass, write back
``event_intake``                   port skids, bank routing, arbitration
``update_bus``                     two 58-bit buses registered at the table
``chain_walker``                   successor reads, installs, probes, arms
``command_intake``                 command skid, decode, write paths
``descriptor_store``               16 descriptor SRAMs with their paths
``launch_unit``                    put-field mux, four-entry FIFO, launch port
``ring_node``, ``ring_bridge``,    ring protocol, crossing, configuration and
``status_registers``               status
Wrappers                           ``counter_ram``, ``descriptor_ram``,
                                   ``clock_gate``, ``synchronizer``,
                                   ``reset_synchronizer``
=================================  ==============================================

5. Pipeline
===========

The stages from an event to its put are listed below. Edge 0 is the edge at
which the event port accepts the event.

=====  ================================================  ==================
Edge   Register                                          Estimate at SS
=====  ================================================  ==================
1      counter SRAM read address (routing, arbitration)  about 450 ps
2      accumulate result                                 about 625 ps
3      update bus at the table                           about 500 ps
4      entry fire flag                                   about 555 ps
5      fire pick and put-field SRAM read address         about 600 ps
6      launch FIFO head, ``launch_valid`` high           about 560 ps
=====  ================================================  ==================

The accumulate starts at the SRAM clock-to-output (218 ps, 240 ps with the
10% derate), matches the counter number against the two younger operations of
its bank, selects one of three values and adds 48 bits. The stage budget is
the period less 35 ps of uncertainty and about 30 ps of setup, 1,110 ps, so
the worst estimate leaves 485 ps for wire and repair.

A put therefore stands at the port 6 cycles after its event. Fires that fall
due in one cycle leave in consecutive cycles, so a fire with two fires ahead
of it leaves at cycle 8. When the completing event arrives while the entry's
predecessor is being walked, the walker reads the successor's trigger word at
the pick edge (edge 4 for a predecessor that fired at edge 3) and installs it
at the next edge. The install compares the word with the bus updates loaded
at edges 2 to 4, which the entry missed, so the fire flag is set at edge 5
and the put stands at the port at edge 7. The bound of 8 cycles holds in
both cases.

6. Sizes
========

6.1 Cells and entries
---------------------

The plan estimated about 36,000 cells before buffering with 24 entries, at
about 700 cells an entry, and 45,000 to 50,000 after repair and the clock
tree. The first synthesis (flat, LVT at SS, run entries_sizing) counted fewer, listed
below, so ``ENTRIES`` is set to 32, the value that comes nearest 50,000 cells
once about a quarter is added for scan, repair and the tree.

=========  ==========  ===========  ==================
ENTRIES    Cells       Registers    With 25% added
=========  ==========  ===========  ==================
16         27,784      6,054        34,700
24         33,487      7,572        41,900
32         39,544      8,924        49,400
=========  ==========  ===========  ==================

An entry costs about 720 cells flat, against the plan's 700. The count of
each unit, from a synthesis with the hierarchy kept at 24 entries (37,948
cells, more than flat because nothing is optimized across unit borders), is
listed below. The plan's estimates are given beside them.

=============================  ==============  ==============
Unit                           Cells           Plan
=============================  ==============  ==============
``trigger_entry`` (24)         19,008          17,500
``counter_bank`` (8)           5,362           7,600
``chain_walker``               4,774           1,500
``launch_unit``                2,414           700
``update_bus``                 1,405           700
``event_intake``               1,253           1,200
``status_registers``           1,084           2,000 (ring)
``descriptor_store``           741             2,500
``fire_picker``                522             600
``command_intake``             508             1,500
``ring_node``                  408             (ring)
``ring_bridge``                368             (ring)
Top and table                  about 100       200 (wrappers)
=============================  ==============  ==============

The walker is three times its estimate, because it keeps two probe age
counters for every entry, and the launch unit holds the four-place output
buffer in flops. The descriptor store is mostly wiring, since its SRAMs carry
the storage.

Release 1.4's second walker read corrects these sizes. At 32 entries its
netlist has 47,124 cells flat, 7,145 more than the 1.2 RTL's, because each
entry takes each of its 139 field bits from either read, and its layouts
hold 56,127 logic cells and 1,510 spare cells (section 9, run arm_layout),
against about 50,000 planned. The cells fill 53.9% of the core at the
floorplan, inside the bound of section 6.2.

6.2 Floorplan
-------------

The core area was derived as the floorplan netlist's standard cells and
macros over 0.52, at an aspect ratio of 1.6, with a margin of 2.16 um from
core to die. The floorplan netlist is the synthesized netlist after the scan
swap, so the scan flops are counted. The outline that this derivation gave
is listed below (floorplan stage of run release_1_0, on the RTL with the
walk queue fix of the Trigger Engine Design Review, section 5). The plan's
estimate of about 5,700 um² of cells and a die of about 306 um by 191 um is
superseded by it.

=================================  ===========================
Figure                             Value
=================================  ===========================
Standard cells at the floorplan    39,856 cells, 6,738.7 um²
SRAMs                              8 x 281 um², 16 x 1,404.5 um²
                                   (24,718.8 um²)
Core                               312.768 x 193.680 um
                                   (60,577 um²)
Utilization at the floorplan       0.519
Die                                317.088 x 198.000 um
                                   (62,783 um²)
Aspect ratio                       1.601
=================================  ===========================

The specification's die area limit is 63,000 um², so the outline leaves
0.3% of room. The frozen RTL of commit 62c5ac7 gave 39,420 cells and a die of
316.656 x 197.856 um (run layout_02). Placement, the clock tree and repair
then add about 7,700 cells (47,592 at the end of run release_1_0), which raise
the utilization to 0.539 inside the same outline.

The NIC top has fixed this outline, so the die and the core are committed
floorplan settings, and every level's floorplan is drawn in them. A level's
own netlist gives the pins and the utilization that the floorplan reports.
The floorplan stops when the netlist's cells and macros fill more than 0.54
of the core, which is the top of the floorplan check's range of 0.50 to
0.54.

Two rows of 84 um SRAMs take 168 um of the 193.7 um core height. The macro halos
are therefore 2 um, set in the macro script, and a strip of at least 10 um is
kept along the south edge. The lower row of each SRAM column stands on that
strip and the upper row under the top of the core, so the rest of the height
(11.7 um between the rows) is a channel at the height of the read muxes. The
trigger-word read mux takes data from both pairs of the west column, and the
west pair's data crosses the east pair in this channel on every layer rather
than over the SRAMs on M6 alone. The pin channel of each pair of counter banks
is 16 um wide, so that it holds the pipelines of both banks.

The floorplan follows the data flow from north and west to east. Every macro
has its pins on one side on M4, so macros stand in facing pairs (R0 and MY)
around a pin channel, and no macro is rotated. The regions are listed below.

=====================  =====================================================
Region                 Contents
=====================  =====================================================
West column            8 trigger-word SRAMs, two rows of two facing pairs,
                       with the command intake between them and the west pins
Centre, north          8 counter banks in facing pairs under the event pins,
                       with their pipelines and the event intake
Centre                 update bus registers, trigger table, fire picker,
                       walker
East column            8 put-field SRAMs, two rows of two facing pairs, with
                       the launch mux in their channels
South-east corner      launch FIFO and output registers
South edge, east half  free of macros, a routing channel for the ECO's pins
=====================  =====================================================

A third of the M7 tracks is reserved for the top level's buses, as two
vertical bands of M7 routing blockage, each a sixth of the die wide, over the
two SRAM columns. M7 is vertical, and the block's own north-south traffic
runs in the centre column, so the bands cost it least there. Signals route on
M2 to M7.

6.3 Pins
--------

The pins are placed by edge as listed below, in the base and in the ECO
revision. The ECO moves only the launch port. The coordinates of every pin of
both revisions are given in the integration notes.

=================================  ===================  =======================
Interface                          Base                 ECO revision
=================================  ===================  =======================
Core clock and reset               west, middle         west, middle
Command port                       west, upper half     west, upper half
Transmit events                    north, west of       north, west of centre
                                   centre
Receive events                     north, east of       north, east of centre
                                   centre
Launch port                        east, lower half     south, east half
                                   (M4)                 (M5)
Register ring and scan             west, lower half     west, lower half
=================================  ===================  =======================

7. Power
========

The grid has M1 rails, M5 and M6 straps over the cells and across the SRAMs,
whose supply pins run on M4, and M7 straps outside the reserved bands. The M7
straps are the block's supply pins, with straps on both sides of each band.
Sign-off adds 4 mW to each 256x128 SRAM and 2 mW to each 128x64 SRAM on top of
its Liberty power, so the two SRAM columns under the bands carry 64 mW of
that allowance alone, and their M6 straps are fed from M7 on both sides of
each band. The limit of 3% per rail is 21 mV at 0.7 V.
Each SRAM clock is gated by the SRAM's enable, because an ungated clock pin
draws about 2.3 mW at 850 MHz.

8. Test
=======

Every flop is a scan flop, in 16 chains. Chains 0 to 14 are on ``clk`` and
chain 15 on ``ring_clk``, so no chain crosses a domain, and no chain ends on a
synchronizer's first stage. ``SDFHx1`` has only an inverted output, so a
chain inverts at every such flop. The synchronous resets need no test
control, because the scan mux bypasses them in shift.

9. ECO
======

After base sign-off, an ECO on the routed database moves the launch port to
the east half of the south edge, and tightens the launch output budget to
590 ps and the event input budget to 645 ps. The clock tree, macros, power
grid and north and west pins stay fixed, at most 2,500 cells are added or
moved, and the result is proved equivalent to the frozen RTL. The base is
designed for it: the ports are registered, the launch output stage and the
``launch_ready`` tree are in the south-east corner near both pin sets, the
south strip is kept, and the base is timed against the revised budgets too.

Release 1.1 is a second, functional ECO, on both routed databases: a
descriptor command holds only the walker's reads of the trigger-word SRAM
that it addresses (Trigger Engine Interface Specification, sections 4.3, 7.3
and 8). The RTL change is a patch applied to a copy of the frozen RTL, so that
the 1.0 databases still rebuild unchanged. The patched netlist's changed
cones replace the old ones in each routed database, with pins, outline,
macros, power grid and clock tree kept and no flop added, and the result is
proved equivalent to the patched RTL. The read is chosen without the hold,
which keeps the hold off the fire pick's path to the SRAM address. A true
conflict keeps the install's three edges of bus history rather than add
about 236 flops to the clock tree, and its latency is given on its own. The
Murphi cycle model holds the same rule, and Trigger Engine Ordering Models,
sections 4 to 8, give what it had to decide and what it leaves out.

Release 1.2 puts spare cells into both routed 1.1 databases (section 10),
with every cell, pin and wire of 1.1 kept, and specifies a third functional
change as the first fix to be made in metal. A forced put-field write holds
only the picks of the entries whose descriptors are in its own put-field
SRAM, and the round-robin pointer stays in its cycle (Trigger Engine
Interface Specification, sections 4.3, 7.3 and 8). The hold comes from the
command register alone. A put of another put-field SRAM keeps the bound of
8 cycles, and a put of the written SRAM comes at most one cycle later for
each forced write to it during its wait, 9 cycles for one write and 10 for
two. The RTL change is a patch on the 1.1 copy, and the bench and the Murphi
cycle model hold the rule. On the spare databases'
own netlists, the change needs 257 gates, 96 of them one-bit compares,
because no net gives an entry's descriptor bits 2:0 against the command's,
and only 9 spare clusters lie within 25 um of the fire picker. The metal-only
ECO is therefore not made, and the release 1.2 layouts are the 1.1 logic
with spares.

Release 1.3 puts the put-field hold into both layouts by a new
implementation of the 1.2 RTL on the 1.2 floorplan. The base is the 1.2 RTL
taken through the base's flow from synthesis, in the committed outline and
core of section 6.2, so that outline, macro places and orientations,
power grid, M7 reserved bands and every pin with its order are those of the
1.2 databases. The spares of section 10 are then added by the 1.2 spare
stage, and the revised top is made from the routed base by the port ECO of
release 1.0, with logic and clock tree frozen against it. Placement, clock
tree and wiring are new, so the NIC top reads the block's new timing and
abstract views (Trigger Engine Integration Notes, section 12).

The change was first tried as an ECO of the 1.2 databases with placement
and clock tree frozen, and was not made that way. It shows what any fix of
the picker's per-entry logic costs as an ECO. It needs a mask for each of
the 32 entries, all beside the picker, because every entry's fired flag is
read there. The hold that the masks take is the compare of the command's
wait count with ``WRITE_WAIT`` and settles about 595 ps into the 1,176 ps
cycle, so a mask in front of each fired flag misses setup by 66 to 71 ps.
Synthesis also shared the hold's parts (the forced compare and the write
decode) with the picker's own logic, so the 1.1 hold is no cut of the
netlist, and 372 endpoints still differed after 560 cloned gates (run
put_patch). Built instead as a select on the hold after the picker, the
patch was proved equal to the 1.2 RTL's netlist, but it is a second picker
of about 2,100 cells whose wires need M6 over the picker (run put_select).

The next change to the picker's per-entry logic should plan for this. A
hold or enable that the fix may need should come from a register, so that
it is early in the cycle, and a fix whose inputs synthesis shares with
other logic should be planned as a new implementation from the start,
with the floorplan kept as here.

Release 1.4 gives the walker a second read, so that a forced ``ARM``
delays no walk of another SRAM (Trigger Engine Interface Specification,
sections 4.3, 7.3 and 8). In releases 1.0 to 1.3 the walker read one
trigger word a cycle, and at one pick with a successor a cycle it had no
cycle to spare. A forced ``ARM`` took the walker, the pick of that cycle
joined the queue, and every later pick's walk joined it while the queue
held a walk. A walk one cycle late installs one edge late, and the
successor that the same event completed then puts 9 cycles after the event
with a fourth edge of bus history, and 17 with three, where its flag waits
for a probe (Trigger Engine Design Review, V2). A deeper history therefore
does not meet the bound of 8, and neither does an ``ARM`` that waits for an
idle walker cycle, because chains at one put a cycle may leave none, and a
waiting ``ARM`` would hold the command port, and any ``DISARM`` behind it,
for as long. Holding the pick in the ``ARM``'s cycle instead delays a fire
that has two fires picked ahead of it to 9 cycles.

The walker therefore reads two words a cycle from two different SRAMs. The
direct read takes the pick's successor. The queue read takes the queued
walks, which have their SRAM ahead of the direct read, so that no queued
walk can starve, and else a head ``ARM``, which yields its SRAM to the
direct read until it is forced. A forced ``ARM`` holds only the direct read
of its own SRAM. A walk is therefore late only after a hold of its own SRAM
(Trigger Engine Interface Specification, section 7.3). The table takes two
installs at one edge, each compared with the three edges of bus history.
The choice of the queue read comes from registers and the command's hold,
so the pick's path to the trigger-word SRAM address gains the select of
each SRAM's address between the two reads and a compare of the pick's SRAM
with the queue's. The cost is listed below, from the synthesis of the 1.2
and the 1.4 RTL with the same script (``make put-synth arm-synth``).

=====================================  ==============  ==============
Part                                   Cells, 1.2      Cells, 1.4
=====================================  ==============  ==============
Whole netlist                          39,979          47,124
Flops                                  8,957           9,001
And-or cells (AO32)                    6,591           11,003
Cell area, standard cells and macros   30,336 um²      31,159 um²
=====================================  ==============  ==============

Most of the 7,145 cells are the install select of each entry, which takes
each of the 139 field bits from the direct or the queue read (32 x 139 =
4,448 selects), the queue read's history compare (12 counter compares and
12 threshold compares of 48 bits) and its word select from the eight SRAMs.
The 44 new flops are the queue read's stage (valid, ``ARM`` flag, entry
select and descriptor). The area grows by 2.7%, and the logic cells of the
layout by 9,214 (56,127 against 46,913 on the 1.3 base, run arm_layout),
against the 2,500 cells that an ECO of a routed
database may add or move, so release 1.4 is a new implementation of both
levels by the route of release 1.3, on the same floorplan
(``signoff/pending``, ``arm_walker_eco``).

10. Spare Cells
===============

Release 1.2 places spare cells in both routed 1.1 databases, so that a fix
found after the base-layer masks are made can be wired in metal. The plan
below is derived from the block's logic and layout, and is kept in
``eco/spare/plan.json``, which the spare stage reads.

10.1 Mix
--------

A cluster holds the cells listed below, all in LVT. LVT is the Vt of most
of the block's logic, and a metal fix cannot change a cell's Vt later. An
SLVT spare would leak more and raise the SLVT share for a speed that only a
fix on a critical path needs. The mix follows the block's gates, which are
mostly compares, AND-OR selects and enables. The kit has no two-input
multiplexer, so ``AO22x1`` with a spare inverter on one select stands in
for it.

================  =====  =======================================================
Cell              Count  Use
================  =====  =======================================================
``INVx1``         1      inversion, select of a multiplexer
``INVx4``         1      inversion with a larger load
``BUFx2``         1      buffer, hold delay
``BUFx4``         1      buffer for a longer wire or larger fan-out
``NAND2x1``       1      enable, decode
``NOR2x1``        1      enable, decode
``AND2x2``        1      enable, mask
``OR2x2``         1      merge of requests
``AOI21x1``       1      masked enable, and-or
``OAI21x1``       1      masked enable, or-and
``XOR2x2``        1      compare of one bit
``XNOR2x2``       1      compare of one bit
``AO22x1``        1      two-input multiplexer, with the inverter
``TIEHIx1``       1      constant one for a fix
``TIELOx1``       1      drives the cluster's tie net
``SDFHx1``        1      in every fourth cluster, a spare register
================  =====  =======================================================

10.2 Count and Distribution
---------------------------

Clusters stand on a square grid of 28 um over the standard-cell area,
one at the centre of each grid square that holds five or more logic cells.
A square that holds 16 or more control registers gets two clusters, at the
centres of its two halves. The control registers are those of the command
intake, the fire picker and the chain walker, and the state, flag,
descriptor and link registers of the trigger-table entries. The grid leaves
port buffers on the die's edge and repeaters in the channels between the
SRAMs farther than 18 um from a site, so each of them gets a cluster of its
own. A site is moved to its nearest logic cell, so that it never falls on a
macro. With a grid of 28 um, every logic cell is within about 20 um of a
cluster.

On the routed 1.1 revised top (``make spare-eco``, on the layout that run
release_1_1 gave) this gives 89 clusters
(20 of them in the dense squares and 19 for the leftover logic) with 1,358
cells, 2.8% of the 48,998 logic cells. The distance from each logic cell
to the centre of its nearest cluster is listed below.

==============  =======  ======
Distance, um    Cells    Share
==============  =======  ======
0 to 5          11,175   22.8%
5 to 10         23,443   47.8%
10 to 15        13,366   27.3%
15 to 20        1,013    2.1%
20 to 25        1        0.0%
==============  =======  ======

The worst distance is 20.1 um and the median 7.8 um. Within 20 um a logic
cell has 3 clusters at the median and at least one. Within 30 um it has 6
at the median and at least one, and within 40 um 10. A fix of N gates of
one type at one place can therefore use N spares of that type within about
20 um for N up to 3 at most places, and within about 40 um for N up to 10,
with some wire between the spares. A fix that needs more gates of one kind
in one place than that, or a register, must use a base-layer change.

The release 1.3 base (``make put-base``, run put_layout) is a new placement
of the 1.2 RTL, and the same plan gives 90 clusters there, with 1,373 cells,
2.9% of its 46,913 logic cells. Every logic cell is within 19.4 um of a
cluster, and the median distance is 8.1 um. The distances are listed below.

==============  =======  ======
Distance, um    Cells    Share
==============  =======  ======
0 to 5          10,214   21.8%
5 to 10         21,266   45.3%
10 to 15        14,836   31.6%
15 to 20        597      1.3%
20 to 25        0        0.0%
==============  =======  ======

10.3 Placement and Tie-off
--------------------------

Each spare takes a run of filler cells of exactly its width, the nearest
run to its site that no signal wire or via on M1 or M2 crosses, so that its
pins can be reached later. No other cell moves, and the spares are locked.
Every input of a cluster's spares is tied to the cluster's ``TIELOx1``, and
every output is left open. The spares and their tie nets are dont-touch, so
that no repair uses them. The tie nets are routed on M2 to M4 with every
other wire held, so the stage changes no other net.

A spare register's data, scan input, scan enable and clock are tied low as
well. It is on no scan chain, because it has no clock and a chain through it
would reorder the chains that the test patterns and the scan check follow.
A fix that uses it must connect its clock to a leaf of the clock tree and
add it to a chain, which changes the tree and the chains and is listed as
an exception of that fix.

10.4 Fixes over the Entries
---------------------------

A fix that changes what the fire picker sees of each armed-trigger entry
needs a gate or two for each of the 32 entries, all in one place, because
every entry's fired flag is read by the picker in about 30 by 25 um around
(128, 85) um in the 1.2 layouts. The release 1.2 put-field hold is such a
fix. Run metal_reach found 9 clusters with 18 compare cells within 25 um of
that place, against the 96 one-bit compares that it counted, and run
put_patch found that the ``DISARM`` compare of every entry already gives
descriptor bits 2:1, so the fix needs one compare and one and-or mask for
each entry, 32 of each in that place, against 18 compare cells and 18
and-or-invert cells there.

As an ECO, such a fix costs three things, which the attempts of release
1.3 met (section 9). It needs a mask for each entry beside the picker, more
cells of one kind in one place than the clusters there hold. Its hold
settles about 595 ps into the cycle, so a mask in front of each fired flag
misses setup whatever cells it uses (run put_patch). And synthesis shared
the hold's parts with the picker's own logic, so the patch also needs
clones of picker gates, or a second picker of about 2,100 cells (run
put_select). No richer mix over the picker removes the second and third, so
the mix stays as it is, the right one for the rest of the block, whose fixes
are few gates at one place. The next change of this kind should register
its hold in the RTL or be planned as a new implementation.

Release 1.3 used no spare. Its base is a new implementation, and the spare
stage placed the clusters anew in its fill (section 10.2).

11. The 1 GHz Grade
===================

11.1 Targets
------------

Release 1.5 adds the NIC's faster speed bin as the level
``trigger_engine_fast``: the 1.4 function with the core clock at 1.000 ns,
in the slot of the revised top (``trigger_engine_eco_arm``). Its outline,
pins, pin order, M7 reserved bands, power grid and macro places are those
of that level, and the floorplan comparison holds them equal. No macro
moved, because the grade closes with the macros where they are. The ring
clock, scan shift, uncertainty and derates are unchanged. The core ports
keep the revised top's fractions of the period, rounded up to 5 ps, as
listed below.

=================================  ====================  ====================
Budget                             Revised top, 1.4      1 GHz grade
=================================  ====================  ====================
Core clock                         1176.47 ps            1000 ps
Command port, in and out           470 ps                400 ps
Event data in                      645 ps                550 ps
Event ready out                    530 ps                455 ps
Launch data out                    590 ps                505 ps
``launch_ready`` in                470 ps                400 ps
Other core ports (scan)            530 ps in, 470 out    550 ps in, 505 out
=================================  ====================  ====================

The functional constraints take the period and each budget from a setting
of the same name (``CLOCK_PERIOD_PS``, ``COMMAND_PS`` and so on), which the
grade's flow, sign-off configuration and hand-off set, and the earlier
levels leave at their values. The macros' sign-off power is scaled with the
clock (4.71 mW for each 256x128 SRAM and 2.36 mW for each 128x64 SRAM).

11.2 RTL
--------

The grade is the 1.4 RTL, cycle for cycle: eco/fast.mk builds its copy from
the same patches as the 1.4 levels, and its bench is the 1.4 bench. No RTL
change was needed, because the 1.4 RTL met 1.000 ns at placement in every
path class (run fast_trial), and after routing once the flow's settings of
section 11.3 were changed. The worst class is the trigger word, from a
trigger-word SRAM's read data through the walker's word select and history
compare into an entry's state (+22.0 ps in the routed flow, 40 cells).

A read tree that reduces each pair of trigger-word SRAMs first
(eco/fast/read_tree.patch, ``FAST_READ_TREE=1``) was proved equal to the
1.4 RTL and taken through the flow, and was not kept. It adds 1,043 cells
and no flop. Its pair level was placed between the SRAM rows rather than in
the pair channels, and each pair feeds three selections (the direct and the
queued install and the command's link word), so the pair level gives 372
wires where the pair's SRAMs give 256. Global route then left 45 edges over,
and the worst path lost 85.7 ps, with 512 loads on the pair select of each
read (run fast_layout, attempt 3).

11.3 Layout
-----------

The grade runs the base's flow stages and the 1.2 spare stage, with the
settings below changed from the base's. Each was set at a cause that an
attempt's reports showed (run fast_layout), and the slack is the flow's own
after routing, at SS.

=============================================  ==========  ===============
Setting                                        Base        Grade
=============================================  ==========  ===============
Setup repair margin                            0 ps        15 ps
Setup repair on global routes                  all moves   sizing, buffers
Router reserve, M2 to M7 (M6)                  25% (15%)   15% (15%)
Tree slew aim at SS                            60 ps       50 ps
Distance between tree buffers                  60 um       40 um
Sink clusters across                           free        25 um
Tree skew bound                                40 ps       20 ps
Setup slack that hold repair keeps             0 ps        40 ps
=============================================  ==========  ===============

The base's settings at 1.000 ns overflowed 63 gcell edges after the repair
on global routes, which rebuilt 821 cones and added 1,121 buffers in the
channel of the second pair of trigger-word SRAMs. The margin and the
sizing-only repair cut that to 13 edges and routed at +27.9 ps. The smaller
reserve left 4 edges over, which the detailed router closes, and the skew
bound took the trigger-word SRAMs' clock from 64 ps behind the table's to
within the bound, which gave +22.0 ps against +5.6 ps. The grade's netlist
has 48,049 cells from synthesis (47,124 at 1.176 ns, the same flops), and
its layout 61,467 logic cells, 5,340 more than the 1.4 base's, mostly
repair buffers and larger cells, with 23.5% of them SLVT against 11.4%.

11.4 Clock Tree and Hold
------------------------

The tree builder's slew aim of 50 ps binds only at the registers' clock pins,
at the slow corner (its own figure there was 49.4 ps, and 39.5 ps on
extracted wires). The pins of clock gates and tree buffers are held by the
distance between tree cells and the size of the sink clusters instead. The
worst tree pin of the grade is 51.5 ps at TT (71.0 ps at SS), at counter
bank 5's read gate, 8.5 ps under the project's 60 ps at TT. Insertion delay is 332
to 418 ps at SS, with 86.2 ps of skew over all register pins by the
project's check on extracted wires (37.9 ps by sign-off's measure). No
skew is built on purpose.

Hold repair keeps 40 ps of setup slack on every path that it delays, so
its cells go on the short branches near the endpoints. None of the 20 worst
setup paths at SS carries a hold cell, against 42 on the 1.4 base's 20
worst, with three (92.0 ps) on its worst path.

12. The Compact Derivative
==========================

12.1 Targets
------------

Release 1.6 adds ``trigger_engine_compact``: the 1.4 revised top
(``trigger_engine_eco_arm``), cycle for cycle, at 850 MHz with the revised
top's port budgets, in a slot 44.928 um narrower at the same height. Its RTL
and bench are those of the revised top, the 1.4 RTL with the repair of
section 13. The targets that change are listed below, with the
utilization of the repaired RTL.

=================================  ====================  ====================
Target                             Revised top, 1.4      Compact derivative
=================================  ====================  ====================
Die                                317.088 x 198.000 um  272.160 x 198.000 um
Die area                           62,783 um² (63,000)   53,888 um² (54,000)
Core                               312.768 x 193.680 um  267.840 x 193.680 um
Aspect ratio                       1.601                 1.375
Utilization at the floorplan       0.53 to 0.57          0.62 to 0.66
Cells, limit                       150,000               116,000
West pins                          as placed             the same places
North and south pins               as placed             same edges and order
=================================  ====================  ====================

The outline is the NIC's slot, so the aspect ratio and the starting
utilization are the slot's, not the 1.6:1 at 52% from which the other
levels' outline was derived (section 6.2). The clocks, budgets, Vt mix, IR
drop limit and routing layers are those of the revised top. The die is a
committed floorplan setting, as for every other level, and the core keeps
the margin of 2.16 um.

12.2 Floorplan
--------------

The macros keep their roles and their facing pairs: the trigger-word SRAMs
in the west column, the put-field SRAMs in the east column and the counter
banks between them under the event pins. What sets each width and height
is listed below, with the revised top's figure beside it.

=====================================  ==========  ==========  ===============================================
Region                                 Revised     Compact     What sets it
=====================================  ==========  ==========  ===============================================
West intake, core edge to halo         14.4 um     4.0 um      the west pins' climb from M4 to M6
West column, 4 SRAMs and 2 channels    95.3 um     87.6 um     SRAM pins, section 12.3
Centre, halo to halo                   81.7 um     78.6 um     two bank pairs, 77.4 um
East column                            95.3 um     87.6 um     as the west column
East strip, halo to core edge          18.0 um     2.0 um      no pins on the east edge
Pair channel                           12.2 um     8.3 um      the rest of the width, section 12.3
Bank channel                           16.3 um     16.3 um     two banks' pipelines
South strip, core edge to halo         10.0 um     6.0 um      the channel between the SRAM rows
Channel between the SRAM rows          11.7 um     15.6 um     the read data at the centre's edge
=====================================  ==========  ==========  ===============================================

The revised top moved the launch port to the south edge, so the east strip,
which held the launch registers beside the east edge, is no longer needed.
The centre holds the 8 counter banks as two rows of two facing pairs, with
16 um bank channels, which need 77.4 um with their halos. A single column
of four pairs would need 37 um, but it would fill the centre's whole height
and leave the trigger table, update bus, fire picker and walker a strip of
about 41 um beside it. The table takes the install words from the west
column and the update buses from the banks, and its fire pick addresses
both columns, so it stays in the lower centre, under the banks and between
the columns, as in the other levels. What is left of the width goes to the
four pair channels, 8.3 um each. Macro halos stay at 2 um, so a pair
channel keeps 4.3 um of rows, where the placer puts cells that connect to
the SRAM pins: parts of the synthesized word and put-field selects, SRAM
clock gates and repeaters. The command intake and the register ring node
stand beside their pins, in the west intake and in the west column's pair
channels.

The south strip is 6 um rather than 10 um. The 4 um go to the channel
between the SRAM rows, where the read data of the west column meet the
centre: with the strip at 10 um the trial's global route left one gcell edge
over at that channel's east end (run compact_trial). The launch registers
stand in the strip and the east column's pair channels, beside the south
pins.

The macro places, in um from the die's origin, are listed below. Every SRAM
is upright (R0) or mirrored about its vertical axis (MY), so each pair's pins
face across its channel on M4.

=====================  ==================================================  ==================
Macros                 x of each column, west to east                      y of the rows
=====================  ==================================================  ==================
Trigger-word SRAMs     8.208 (MY), 33.264 (R0), 54.000 (MY), 79.056 (R0)   10.176, 109.824
Counter banks          102.384 (MY), 127.032 (R0), 139.536 (MY),           118.608, 156.240
                       164.184 (R0)
Put-field SRAMs        178.416 (MY), 203.472 (R0), 224.208 (MY),           10.176, 109.824
                       249.264 (R0)
=====================  ==================================================  ==================

12.3 Channels and Tracks
------------------------

Each SRAM's M4 obstruction covers the whole macro, so over an SRAM only M5,
M6 and M7 carry signals, and M6 is the only horizontal layer there. The
read data pins of each SRAM lie in its lower 36.6 um. All 1,024 bits of
trigger-word read data go to the walker's word select in the centre, so
they cross the west column's east edge. The signal tracks that each
channel keeps, after the supply straps, the M7 reserved bands and the
router's reserve of 15%, and the bits that cross it, are listed below
(scripts/channel_tracks.py on each floorplan's geometry; the revised top
with its M6 straps at 5.4 um, the derivative at 10.8 um).

=====================================================  =====  ==================  ==================  =====
Channel                                                Width  Revised top         Compact             Bits
=====================================================  =====  ==================  ==================  =====
Inner west pair channel, vertical (M3, M5, M7)         8.3    288, 199, 38        196, 130, 36        534
Between the SRAM rows, horizontal (M2, M4, M6)         15.6   137, 206, 114       184, 276, 187
West column's east edge, lower row, M6 alone           84.0   807                 956                 845
West column's east edge, upper row, M6 alone           84.0   797                 956                 826
Beside the lower row's read data pins, M6 alone        36.6   357                 411                 512
Beside the upper row's read data pins, M6 alone        36.6   346                 406                 512
East column's west edge, each row, M6 alone            84.0   807                 956                 184
Bank channel, vertical (M3, M5, M7)                    16.3   384, 263, 194       384, 262, 173       272
South strip, horizontal (M2, M4, M6)                   8.0    141, 212, 107       94, 141, 85         146
=====================================================  =====  ==================  ==================  =====

The bits that cross each row of the west column are its four SRAMs' read
data (512), the trigger-word write data (128), the SRAMs' addresses and
strobes (40), and the command port over the upper row (146) or the
register ring and scan over the lower row (165). With M6 straps at 5.4 um,
as in the other levels, a row gives 807 or 797 tracks for 845 or 826 bits,
and the rest crosses in the channel between the rows. There the read data
of both pairs meet at the centre's edge, which is where the 1.4 and 1.5
layouts overflowed. The compact derivative therefore puts its M6 straps at
10.8 um, which gives 956 tracks a row, so every bit can cross over its own
row, and it widens the channel between the rows to 15.6 um. Beside the read
data pins a row still has 411 or 406 tracks for 512 bits, so about 100 bits
of a row climb on M5 in their pair channels before they cross, which their
130 and 138 M5 tracks allow. The write data of a pair lands on facing pins
at the same height and crosses its channel on M4.

12.4 Reserved Bands and Power Grid
----------------------------------

A third of the M7 tracks is reserved as two vertical bands of routing
blockage, each a sixth of the die wide (45.36 um), over the two SRAM
columns on the strap pitch: 29.304 to 74.664 um and 196.856 to 242.216 um.
The M7 supply straps stand in runs between the bands, at 11.968 um, with a
pair just outside each edge of a band, so the M6 straps under a band are fed
from both sides. M5 straps keep 5.4 um and the SRAM grid's vias to the
macros' M4 bars. M6 straps go from 5.4 um to 10.8 um (section 12.3), so
each SRAM is still crossed by about 8 pairs and each bank by 3. The IR drop
of the revised top was 0.62% against 3%, so half the M6 straps leave room.

12.5 Pins
---------

The die keeps the height, so the west pins take the revised top's places
exactly: clock and reset in the middle, the command port in the upper half,
the register ring and scan in the lower half. The event pins stay on the
north edge on M5, transmit west of the die's centre and receive east of it,
in the same order, each group 40 um long with 8 um between them. The launch
pins stay on the south edge on M5, from 4 um east of the die's centre to 6
um from the east corner, on M5 tracks two tracks clear of the supply
straps, in the same order. The floorplan stage places them there by the
port ECO's pin script on the derivative's width, before the power grid.
Per edge: west 313 pins, north 68, south 146, east none.

12.6 Clock Tree
---------------

The clock enters in the middle of the west edge, beside the channel between
the west SRAM rows, and nearly all of its 9,001 registers are in the centre
(the table and the bank pipelines) and beside the ports. The tree is
therefore fed along the row channel into the centre, where its trunk
branches north to the banks and south over the table. The 24 SRAM clock
gates stand beside their macros' clock pins, at the top of each macro.
The tree builder's slew aim binds at the registers' clock pins at the slow
corner, and not at the pins of clock gates and tree buffers, which depend
on the distance between tree cells and on the size of the sink clusters.
The derivative takes the aim of 50 ps at the registers at SS, at most 40 um
between tree cells, sink clusters at most 25 um across, and the skew bound
of 40 ps. Every tree pin is held to 52 ps at TT, 8 ps under the project's
60 ps (own clock tree check). The tree's depth, insertion delay and skew
are given in section 12.9.

12.7 Spare Cells
----------------

The spares are added after routing by the 1.2 spare stage, with its plan,
script and reach rule unchanged (section 10.2).

12.8 Utilization
----------------

The repaired RTL (section 13) at the revised top's budgets, after the scan
swap, has 56,969 cells of 8,518 um² and the macros 24,719 um², which fill
0.641 of the 51,875 um² core (0.623 with the 1.4 RTL). The floorplan check
holds this level to the range of 0.62 to 0.66 at the floorplan, and the
floorplan stops above 0.66. Layout
adds repair buffers, the clock tree and spares, so the utilization after
routing is higher (section 12.9).

12.9 Layout and Clock Tree
--------------------------

The derivative runs the flow stages of 1.4 and the 1.2 spare stage with
the settings of the 1 GHz grade's tree and hold repair (section 11.3) and a
router reserve of 15%. Its global route leaves no gcell edge over capacity.
The figures of its development sign-off are listed below (run
compact_layout), and the record and release runs gave the same (run
release_1_6).

=================================  ====================  ====================
Figure                             Revised top, 1.4      Compact derivative
=================================  ====================  ====================
Setup at SS                        +61.30 ps             +70.19 ps
Hold at SS, FF                     +34.77, +12.83 ps     +35.51, +12.58 ps
Utilization after routing          55.7%                 65.2%
Cells, of them spares              57,637, 1,510         57,748, 1,297
Global route overflow              3 edges               0 edges
Wirelength                         745,881 um            710,264 um
Power, bench workload              95.26 mW              95.42 mW
Static IR drop                     0.62%                 0.97%
=================================  ====================  ====================

The tree of ``clk`` has 9 to 11 levels. Its registers see 298.8 to 383.5 ps
of insertion delay at SS, with 84.8 ps of skew over all register pins, and
every tree pin is at most 38.1 ps at TT. The trunk from the pin in the
middle of the west edge takes 60 to 85% of the latency, the SRAM clock
gates 17 to 26 ps and the leaf nets at most 3.2 ps. Tree cells 60 um apart
gave the same depth and 6 to 10 ps less latency at 19 ps of setup slack, so
the level keeps 40 um.

13. Release 1.7
===============

Release 1.7 repairs three faults of the 1.4 RTL that tests at the ports
found. The repaired RTL is ``eco/arm/repair.patch`` on the 1.4 copy, and
every level that carries the 1.4 RTL is laid out again with it. The plan of
the repair was reviewed and revised (Trigger Engine Design Review, section
11).

13.1 DISARM at the Pick Edge
----------------------------

Each entry compares its descriptor with the ``DISARM`` that acts at the
next edge, to free itself at that edge. The fire picker now takes that
compare as a mask of its requests, beside the put-field hold, so an entry
freed at the pick edge is not picked, takes no launch credit and reads no
successor (Trigger Engine Interface Specification, section 7.5). The compare
comes from the command register and the entry's descriptor register.

13.2 Probe Issue
----------------

Each side of the walker (send and receive) issues at most one probe a
cycle, because the probe return takes one value a side. Each entry counts
the age of each owed probe from its install in 8 bits. A probe waits at
most ``PROBE_WAIT`` (128 at most) cycles before it is forced and then at
most one cycle for each of 63 older probes and each forced counter write,
which come at least 3 cycles apart, so the age stays under 255.

A side offers its oldest owed probe. A tree of 31 compare-selects over the
ages finds the oldest owed probe besides the offer, which becomes the offer
at the edge after the offer issues, is no longer owed or its entry installs
again. Later installs are younger, so the offer is not replaced otherwise.
Once its age exceeds ``PROBE_WAIT`` - 1 the offer is forced, and the event
intake issues it ahead of events. A forced counter write goes first, and of
the two sides' forced offers on one bank the older goes, the send probe on
equal ages.

In a cycle in which it is not forced, the offer goes if its bank is idle,
that is, if no event in the port registers, no counter write that issues and
no forced probe takes the bank. Of two offers for one idle bank the older
goes, the send probe on equal ages. Each side also keeps one candidate per
bank, which stays until it issues, is no longer owed or its entry installs
again. A new candidate is the next owed probe of its bank and side in entry
order after the last candidate that the side issued. A side whose offer
does not go issues the candidate of an idle bank, never the bank of the
other side's offer, the banks taking turns, and the receive side takes a
bank that the send side left. The offer goes first because a side issues
about one probe a cycle when chains run at one put a cycle, and with the
candidates alone the backlog of a busy bank grew until its probes were
forced (design review, Q1). The candidates take turns in entry order and
the offers meet by age, so that neither a low entry nor the send side can
hold a probe back until it is forced (design review, G1 and G2). Both the
candidates and the offers come from registers, so the intake's idle banks
are the late input of the choice.

13.3 Cost and Layout
--------------------

The cost is listed below, from synthesis of the 1.4 RTL and the repaired RTL
with the same script at 1,176 ps (build folders of ``make arm-synth`` and
``make arm-flow``).

=====================================  ==============  ==============
Part                                   1.4 RTL         Repaired RTL
=====================================  ==============  ==============
Whole netlist                          47,124          56,183
Flops                                  9,001           9,129
Cell area, standard cells and macros   31,159 um²      32,017 um²
=====================================  ==============  ==============

The tree takes about 1,700 cells, the candidates about 4,000 and their
turns in entry order about 1,500 (run repair_layout). The 128 more flops are
mostly the eighth bit of each age and each side's entry turn. The netlist
fills 0.554 of the 1.4 core at the floorplan, against 0.539, so the
floorplan of the levels with the 1.4 outline stops at 0.56 rather than
0.54, their floorplan check's range is 0.53 to 0.57, and the router's
reserve is 15%, as on the 1 GHz grade and the compact derivative.
An ECO of the routed 1.4 databases would add more than 7,000 cells against
the ceiling of 2,500, so the base, the 1 GHz grade and the compact
derivative are new runs of their flows, and the revised top is the port ECO
on the new base.
