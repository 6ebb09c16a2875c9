==================================
Run synthesis_margin: Late Derate
==================================

1. Cause
========

The first layouts of the core left design repair and detailed placement with
the threshold compares of the trigger entries short of the clock (-42.8 ps
on an earlier RTL version, -9.2 ps in run_a below), and only setup repair
brought them back. Synthesis reported the clock met with 9 to 14 ps to
spare, because its estimate leaves out the scan mux that the SDFH swap adds,
the clock tree's skew and the wires of a 300 um die.

2. Fix
======

Synthesis now times with a late derate of 1.10 on cells and nets, 5% above
the layout's 1.05. Both runs below used the same RTL snapshot (``ENTRIES`` =
32) and the same flow settings.

==========================  ====================  ====================
Figure                      Without (run_a)       With (run_b)
==========================  ====================  ====================
Cells after synthesis       39,492                39,217
Cell area at floorplan      6,714 um2             6,683 um2
WNS at floorplan            +23.0 ps              +67.8 ps
WNS after global placement  -43.9 ps              -76.7 ps
WNS after design repair     -5.9 ps               +33.5 ps
WNS after detailed place    -9.2 ps               +30.7 ps
WNS after setup repair      +47.5 ps              +47.4 ps
Cells after setup repair    42,661                42,759
==========================  ====================  ====================

3. Result
=========

The derate keeps setup met through design repair and detailed placement at
no cost in area, so setup repair starts from a met design. Global placement
reads worse with it, because the timing-driven placer times the design
before the high-fanout nets are buffered, and that figure varies by some
50 ps between runs. After setup repair
both runs end at the same slack, set by the ripple compare, which neither
synthesis nor repair rebuilt. The derate stays in the synthesis script.
