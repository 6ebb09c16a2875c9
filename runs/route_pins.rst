=======================================
Run route_pins: Counter Bank Pin Access
=======================================

1. Run
======

The first detailed route was a trial on the base_01 placement (``ENTRIES`` =
32), after the clock tree (WNS +26.2 ps, hold +10.0 ps) and the global route
(WNS +31.4 ps). The router stopped after five rounds with 1,507 violations,
and extraction then refused the layout for its shorts.

2. Diagnosis
============

The violations sat in two narrow columns. The router's last violation report
(1,469 entries) is summarized below by place and layer.

==================  =====  =====  =====  =====  =====  ======
Place (x)           M2     M4     M5     V5     M6     Total
==================  =====  =====  =====  =====  =====  ======
143.9 um            1      529    131    45     32     741
172.8 um            0      523    110    38     43     714
elsewhere           12     1      1      0      0      14
==================  =====  =====  =====  =====  =====  ======

Both columns are the pin edges of the R0 counter banks (``fakeregfile_128x64``
at x = 143.856 and 172.800 um). The MY banks of the same pairs, whose pins
face them across the channel, had none. At 143.9 um, 139 of the M4 entries
were shorts to VDD or VSS and 185 were spacing to the macro itself, for
example::

   violation type: Cut Short
           srcs: net:_09946_ net:_09949_
           bbox = (143.8560, 115.6480) - (143.8800, 115.6800) on Layer V5

The register file's pins are 24 nm squares on M4 at the macro's edge, every
0.144 um, and its M4 obstruction starts only 0.1 um inside the edge, where
the M4 supply bars begin at 0.048 um. The floorplan places every macro on the
0.432 um site grid, which is a multiple of the M5 pitch, so an R0 bank's pins
lie exactly under M5 tracks and an MY bank's fall between them. The router
reached each R0 pin by a via from the M5 track above it. The via's M4
landing touched the supply bar beside the pin, and the stacked vias of
neighbouring pins on one M5 track broke cut and end-of-line spacing. The MY
pins, off track, were reached along M4 from outside the macro and routed
clean. The fakeram SRAMs are not affected, because their M4 obstruction
covers the whole macro.

3. Fix
======

``scripts/floorplan.py`` now places each R0 counter bank half an M5 pitch
(24 nm) east of the site grid, so its pins lie between M5 tracks like those of
the MY banks. The rest of the floorplan is unchanged.

4. Result
=========

The same flow on the current RTL, with the fix, routed as below.

=========================  ==================  ==================
Figure                     Before (trial)      After
=========================  ==================  ==================
Router violations left     1,507               0
Router time                38 s                37 s
Extraction                 refused (shorts)    clean
=========================  ==================  ==================

The later runs all use the fix.
