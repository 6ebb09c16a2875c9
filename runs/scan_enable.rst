============================================
Run scan_enable: Timing of the Scan Enable
============================================

1. Run
======

``scan_en`` drives the SE pins of the 8,925 scan flops and of the 73 clock
gates. The functional mode holds it at 0 and the shift mode held it at 1, so
its tree was timed in neither. The shift mode now leaves it free and times it
as an input of both clocks, with the shift budget of 4 ns (minimum 0) at each
clock's mean arrival. A 10 ns bound from the port (``set_max_delay
-ignore_clock_latency``) holds every SE pin to one shift cycle and takes the
place of the 1 ns crossing bounds, which the path into chain 15 would
otherwise cross.

The capture paths were already timed in shift mode, because the case
analysis on ``scan_en`` disables only the arcs from the SE pins. With the old
constraints the D pins of every scan flop and the enables of every clock
gate had the same slacks at SS as in the first column of section 4.

The layout was then rerun from the floorplan with the flow SDC of section 3
(about six minutes on 8 threads). Six sign-off checks ran on it (slack,
electrical, sdc, constrained, exceptions and clocks) and all passed.

2. Diagnosis
============

On the layout of run layout_02, with ``scan_en`` timed, the shift mode
missed hold at three SE pins of the ring bridge at every corner, by 18.5 ps
at SS, 17.8 ps at TT and 14.5 ps at FF. The three flops hang on the port
buffer itself, and their leaf is 42 ps later than the mean arrival from
which the port budget counts.
::

   0.2904 v input external delay
   0.2912 v scan_en (in)
   0.3303 v scan_en_port6047/Y (BUFx4_ASAP7_75t_L)
   0.3326 v u_ring_bridge.held_read_data[25]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
   0.3328 ^ u_ring_bridge.held_read_data[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.3511   data required time
  -0.0185   slack (VIOLATED)

The flow read only the functional constraints, in which ``scan_en`` is a
constant, so neither design repair nor hold repair saw these paths. Its tree
came from the repair inside timing-driven global placement, which buffered
the net for load alone, in BUFx12f chains up to 16 cells deep.

A first version of the shift constraints gave the ring clock's timing of
``scan_en`` full false paths into the core clock and back. The constrained
check failed it, because a crossing then had no bound, and the exceptions
check found no path through the port. With ``scan_en`` timed by the core
clock alone, the 1 ns crossing bound failed setup at the 189 flops of
chain 15 by 3.69 ns.

3. Fix
======

``constraints/flow.sdc`` reads the functional constraints, releases the case
analysis on ``scan_en``, and adds a minimum input delay of 0 at the ring
clock. Its setup is left to the shift mode, because against the core clock
the tree misses by up to 452 ps at SS in 3,753 endpoints, and repair would
rebuild it for a speed that it never runs at. Every layout stage reads this
file (``SDC_FLOW``), while synthesis and the sign-off modes keep their own.

With ``scan_en`` timed, global placement built a tree of mixed buffer sizes,
and every SE pin now lies three to fifteen cells from the port. Hold repair
covers the net from the clock tree on, but added no buffer to it in this run.
The flow's own timing of the final database agrees with sign-off to within
2 ps (+98.5 ps at the slow corner and +53.5 ps at the fast one).

4. Result
=========

The slacks of each path class in shift mode before and after the change are
listed below, in ps, with the same constraints on both layouts. The first
column is the layout of run layout_02.

============================  ======  ============  ============
Paths                         Corner  layout_02     scan_enable
============================  ======  ============  ============
scan_en to flop SE, setup     SS      +4,680.4      +4,611.7
scan_en to flop SE, hold      SS      -18.5 (3)     +97.6
scan_en to gate SE, setup     SS      +4,705.7      +4,594.4
scan_en to gate SE, hold      SS      +263.6        +295.9
Capture (D), setup            SS      +621.3        +619.3
Capture (D), hold             SS      +36.4         +41.6
Capture (gate enable), hold   SS      +148.4        +157.6
Shift (SI), hold              SS      +35.4         +33.6
scan_en to flop SE, setup     FF      +5,181.9      +5,196.2
scan_en to flop SE, hold      FF      -14.5 (3)     +55.5
scan_en to gate SE, setup     FF      +5,226.1      +5,203.7
scan_en to gate SE, hold      FF      +161.0        +178.5
Capture (D), setup            FF      +773.2        +772.1
Capture (D), hold             FF      +14.0         +16.1
Capture (gate enable), hold   FF      +73.7         +76.3
Shift (SI), hold              FF      +12.6         +12.6
============================  ======  ============  ============

The worst capture setup path is the reset's 1 ns bound into the first
synchronizer stage, as in functional mode. Sign-off's worst slacks by mode
and corner on the new layout are listed below.

=========  =======  ============  ===========
Mode       Corner   Setup (ps)    Hold (ps)
=========  =======  ============  ===========
func       SS       +58.7         +33.6
func       TT       +293.5        +19.9
func       FF       +367.3        +12.6
shift      SS       +619.3        +33.6
shift      TT       +718.3        +19.9
shift      FF       +772.1        +12.6
=========  =======  ============  ===========

The buffer tree of ``scan_en`` in the routed netlist is described below.
Both trees keep every SE pin at the net's polarity, and the electrical check
passed on both.

==================================  =================  ===================
Figure                              layout_02          scan_enable
==================================  =================  ===================
Buffers and inverters               236                248
Cell types                          BUFx12f (234)      BUFx2 to BUFx16f,
                                                       19 inverters
Port driver                         BUFx4              BUFx10
Cells from the port to an SE pin    1 to 16            3 to 15
Largest fanout of a tree net        72                 66
Longest insertion, SS               about 941 ps       about 1,006 ps
Longest insertion, FF               about 588 ps       about 571 ps
Worst slew on the tree, SS          206 ps             147 ps
==================================  =================  ===================

The slew limit of the cells is 320 ps. The flow's figures at the last stage
are compared below.

==========================  =============  =============
Figure                      layout_02      scan_enable
==========================  =============  =============
WNS, hold (10_final)        +45.5, +12.7   +48.6, +12.7
Cells, cell area            46,705, 7,498  46,527, 7,491
Global route overflow       7              6
Router violations           0              0
Hold buffers, tree stage    1,602          1,643
Hold buffers, routing       992            990
==========================  =============  =============

5. Open Points
==============

The whole sign-off command has not run on this layout, so the layout, power
and scan shift checks and the record check are still to come. The record
check will show the exceptions widened: the 10 ns bound covers every SE pin,
which takes the excepted endpoints from 630 to 27,246 and the
``max_delays_ns`` figure from 1 to 11. The constrained check notes ``scan_en`` as
timed by a maximum delay alone, although its 4 ns port budget still counts
into that bound.

The design repair script still inserts the port buffer of ``scan_en`` by
hand and repairs case-analysis ports, as it did when the net was a constant.
Both are now redundant but harmless. The ECO layout and the hand-off views
were not rebuilt, and the ECO stages will rerun with the new flow SDC.
