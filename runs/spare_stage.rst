=================================================
Run spare_stage: Spare Cells in the 1.1 Databases
=================================================

1. Run
======

The spare stage (``eco/spare.mk``) places the clusters of the spare plan
(Trigger Engine Specification, section 10) into the final databases of both
1.1 levels, which run release_1_1_bars rebuilt. It was developed on the 1.1
revised top (``make spare-eco``) and then run on the 1.1 base
(``make spare-base``), about 5 minutes each. Each level was then signed off
in a development run (``make spare-base-signoff spare-eco-signoff``).

2. Attempts
===========

The first placement took the nearest filler run of each spare's width. The
held routing of the tie nets then stopped with DRT-0073: five pins (``A2``
of ``AOI21x1`` and ``OAI21x1``, ``B`` of ``XNOR2x2``) had no access point,
because held M2 wires crossed them. The site search now skips any run under
a signal wire or via on M1 or M2, and all tie nets routed with 0 violations.

The grid of 28 um first gave 70 clusters (1,068 cells), and left 45 logic
cells farther than 20 um from a cluster, at worst 37.1 um: port buffers on
the die's edge and repeaters in the channels between the SRAMs. A cluster is
now added at each logic cell left more than 18 um from a site, which gives
89 clusters (1,358 cells) and a worst distance of 20.1 um on the revised top
and 19.2 um on the base.

The first sign-off runs failed ``frozen`` on two items. The clock-tree item
counts the 23 spare scan flops of each level as added flops, and the filler
exception matched no change, because the check does not count fill cells.
The configurations now except the spare flops, with their reason, and no
filler. A rerun of ``frozen`` alone on the revised top passed (6 of 6 items,
23 changes allowed). Both runs also failed ``record``, because the levels
had no row yet. Every other check passed on both levels.

3. Figures
==========

The figures of the development runs are listed below.

==============================  ==============  ==============
Figure                          Spare base      Spare ECO
==============================  ==============  ==============
Clusters, spare cells           89, 1,358       89, 1,358
Fillers removed                 5,016           5,016
Cells moved, resized            0, 0            0, 0
Nets rerouted                   89 (tie nets)   89 (tie nets)
Worst distance to a cluster     19.2 um         20.1 um
Setup at SS                     +16.1 ps        +21.4 ps
Hold at FF                      +13.0 ps        +13.0 ps
Leakage at TT                   3.2498 mW       3.2518 mW
Static IR drop                  0.63%           0.63%
DRC violations                  0               0
==============================  ==============  ==============

The sign-off command counts 1,269 added cells, the spares without their
tie cells. Setup fell by 1.3 ps on the base against run release_1_1_bars
(+17.4 ps), and rose by 0.1 ps on the revised top, from the tie nets' wires
beside the worst paths. Leakage rose by 0.0016 mW on each. The stage's own
report (``reports/spare.rpt``) gives the spares by type, the changes and the
histogram of distances.

The stage's report on the 1.2 base of the release run (run release_1_2,
``build/trigger_engine_spare/reports/spare.rpt``) holds the lines below,
between which it lists the spares by type.
::

   cells added 1358, removed 5016 (5016 fillers), moved 0, resized 0
   nets rerouted or new 89, of which spare tie nets 89
   nets removed 0
   spare cells 1358 in 89 clusters
   logic cells 48900: distance to the nearest cluster centre, um
       0 to   5    11251   23.01%
       5 to  10    23136   47.31%
      10 to  15    13329   27.26%
      15 to  20     1184    2.42%
      20 to  25        0    0.00%
      25 to  30        0    0.00%
      30 and more      0    0.00%
     median 7.8, 99th percentile 15.9, worst 19.2
