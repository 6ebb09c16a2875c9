===========================================
Run groute_03: Global Route at the Read Mux
===========================================

1. Cause
========

Run layout_02 left 7 gcell edges one track over the reserved capacity at
global route, all on M6. Five stood in the last two gcell columns of the
second west pair's west SRAM (``g_ram[2]``, x 83.8 to 84.9 um, y 68 to 86 um) and
two over counter bank 0. The router reported 7 edges over the adjusted
capacity by one track each, all with free tracks, M6 at 27.47% use (986,244
tracks, 270,963 taken), and its tightest area at (135.7, 132.2) to (137.9,
134.5) um, 109% of what detailed routing can fill, with 0.8% of the die
above 100%.

The route guides of the same placement were counted by net. Of the 989 nets
that cross the second pair at x = 76 um, 468 are read data of the first pair
(117 from each of ``g_ram[0]``, ``[1]``, ``[4]`` and ``[5]``), 142 are write
data and 28 are SRAM controls. All but 22 of the 775 gates that take the
read data stood in the second pair's channel (x 85 to 97 um, y 10 to
130 um). M6 was full over ``g_ram[1]`` and ``g_ram[2]`` from y 60 to 110 um,
where those wires converge on the mux, because the SRAMs block M1 to M4 and
the SRAM rows were only 4 um apart.

The mux cannot be split by pair in placement. Synthesis builds both read
muxes (``install_word`` and ``link_word``) as one-hot AND-OR gates whose first
level mixes the pairs. Only 42 of the 753 first-level gates take data of the
first pair alone, and the best split of the gates between the two channels
cuts the nets that cross between them from 628 to 626.

The counter banks had a cause of their own. A bank channel was 8 um wide,
with 4 um of rows for the pipelines of two banks, so the outer banks' logic
stood beyond their macros. Of the 281 cells tied to bank 0's pins, 153 stood
west of it, and its read and write data crossed it on M6.

2. Changes
==========

The floorplan script puts the upper SRAM row of each column under the top of
the core, so the 11.5 um that was spare above it is now a channel between
the rows. The mux takes that height, and the first pair's data crosses the
second pair there on every layer. Of the 780 first-level gates, 297 now
stand in this channel between the pairs and 471 in the second pair's
channel. The bank channel is 16 um, so that it holds both banks' pipelines
(about 120 um² each at the placement density). Outline, utilization, macro
orientations, the M7 bands and the supply straps are unchanged.

3. Figures
==========

The stage figures of the base and of each change are listed below, at the
global route unless named otherwise, with 8 threads and seed 1.

===========================  ========  =========  ========  ======  ===========
Layout                       WNS (ps)  Hold (ps)  Overflow  Cells   Utilization
===========================  ========  =========  ========  ======  ===========
Base (layout_02)             +30.8     +10.2      7         46,489  0.539
Channel between rows         +31.4     +10.2      4         46,352  0.539
Bank channel 16 um           +56.6     +10.2      12        46,607  0.539
Both (groute_03)             +17.9     +10.3      1         45,992  0.538
Both, routed (10_final)      +30.6     +12.3      \-        46,187  0.538
===========================  ========  =========  ========  ======  ===========

The channel alone moved the overflow away from the second pair's pin edge.
Of the 4 edges left, 3 stood where the second pair's channel meets the new
one and at the new channel's east end, and 1 at a counter bank (the first
route's 4 were all at the counter banks). The bank channel alone left the mux
crossing as it was (9 of 12 edges at the second pair). Both together leave
one edge, on M5 beside the pin edge of ``g_ram[2]`` where the second pair's
channel meets the channel between the rows. The setup figure at the global
route (+17.9 ps) is on the threshold compare, as on layout_02, and is +30.6 ps
after detailed routing. The router reported one edge over by one track, on
M5 (13.66% use), none on M6 (24.82%), and its tightest area at (85.5, 95.8)
to (87.8, 98.0) um, 106% of what detailed routing can fill, with 0.1% of the
die above 100%.

The detailed router ended with 0 violations after three rounds. The wire is
619,084 um with 605,698 vias, against 632,122 um and 612,805 vias on
layout_02.

Sign-off's slack, electrical, routing and placement checks all passed on the
final layout (36, 13, 6 and 4 items, 16 minutes). Its worst slacks by mode
and corner are listed below, with those of layout_02 in brackets.

=========  =======  ===============  ==============
Mode       Corner   Setup (ps)       Hold (ps)
=========  =======  ===============  ==============
func       SS       +42.9 (+61.2)    +34.4 (+35.4)
func       TT       +315.0 (+286.3)  +19.0 (+20.1)
func       FF       +396.1 (+366.8)  +12.3 (+12.6)
shift      SS       +518.1 (+621.3)  +34.4 (+35.4)
=========  =======  ===============  ==============

The worst setup path is now a counter bank's result stage
(``g_bank[6].u_bank.result_address[0]`` to ``result_value[29]``), where it
was the threshold compare on layout_02. The worst hold is a scan path within
bank 7.

4. Other Tries
==============

The tries below each started from the two changes, at seed 1, and none was
kept. The residue moved between the two ends of the second pair's channel
at the rows, and the east end of the channel between the rows.

======================================================================  ========
Try                                                                     Overflow
======================================================================  ========
First pair's channel 10 um, second pair's 14 um                         3
First pair's channel 8 um, second pair's 16 um                          5
Soft blockage over the row channel east of the second pair              1
Soft blockage over the second pair's lower channel above the read pins  1
Mux gates padded by 6 sites on each side                                2
Upper row on the core edge (13.3 um between the rows)                   2
Routability-driven global placement                                     1
West M7 band moved off the second pair's channel                        2
======================================================================  ========

Routability-driven placement gave the same layout as without it. The band
move would change the block's interface and was tried only to learn its
effect. Seeds 2 and 3 of the two changes left 1 and 4 edges around the same
places, so the figure of 1 is no margin.

5. Open Points
==============

The aim of a global route without overflow is still missed by one edge.
The last edges stand where the mux's wires meet, and no floorplan change
tried here moves them for good. A first level of each read mux per side of
the west column, four SRAMs each, would cut the nets that cross from the
first pair's side from 512 to 244, but it needs an RTL change.

The setup slack at SS fell by 18 ps, still within the spread between layouts
of the same settings, and the shift mode's worst path (``rst_n`` to the reset
synchronizer) lost 103 ps at SS. The ECO of run eco_01 stands on layout_02
and was not rerun on this floorplan, and the hand-off views and the layout
picture are those of layout_02. The floorplan check passed on the global
placement, but the whole sign-off and the project's other checks were not
run.
