=======================================
Run handoff_01: Views of the Base Block
=======================================

1. Run
======

``make handoff`` wrote the abstract, the timing models and parasitics of SS,
TT and FF, the functional and shift constraints, the netlist and the GDS of
the signed-off layout of run layout_02, from a kept copy of its final DEF,
netlist and GDS. It took 51 s on 4 threads, of which each timing session
took 10 to 15 s. A second run gave the same files, byte for byte.

2. Reserved Bands in the Abstract
=================================

The first abstract closed both reserved M7 bands. The two M7 routing
blockages that keep the block's own router out of the bands were written as
obstructions, so a top level could not have crossed the block there. The
share of each layer that the obstructions close is listed below, before and
after the fix.

===============================  ==============  ======
Layer and place                  Before          After
===============================  ==============  ======
M7 inside the bands              100 %           0 %
M7 outside the bands             42.0 %          100 %
M1 to M6 over the die            45.2 to 85.5 %  100 %
===============================  ==============  ======

The abstract script now removes the band blockages before it writes the
abstract. It closes M1 to M6 over the whole die and M7 outside the bands,
because the block uses every layer up to M7 and the bands are the only part
of it that the top level may cross. With the blockages gone and nothing
added, the abstract showed no M7 shape in either band, so the block's own
wiring leaves the bands free.

3. Port Driver
==============

The timing models are written from the functional constraints without the
``set_driving_cell`` line. With the driver left in, the layout tool's SS model
came out byte for byte the same, so this tool does not count the driver.
OpenROAD did count it. Its SS models from the same layout and parasitics,
with and without the driver, differed in the input checks, as listed below.

==============================  ===========  ==============
Arc (first table entry)         With driver  Without driver
==============================  ===========  ==============
``cmd_valid`` hold              147.0 ps     139.5 ps
``cmd_valid`` setup             168.4 ps     174.9 ps
``tx_event_valid`` hold         182.7 ps     171.8 ps
``tx_event_valid`` setup        -129.8 ps    -119.8 ps
==============================  ===========  ==============

The views therefore keep the constraint without the driver, so that they do
not depend on the tool. In the sessions without the driver, the worst hold
slack at SS is +30.3 ps on ``cmd_data[142]``, against +35.4 ps at sign-off
with the driver, because an ideal input edge reaches the register earlier.

4. Checks of the Target
=======================

The target failed, as it should, on an emptied netlist view
(``handoff: build/pnr_s2/handoff/trigger_engine.v is missing or empty``). The
abstract session stopped on a copy of the final DEF without its bands
(``the layout has no reserved bands``), and the constraints for the views
stopped on a copy of the functional constraints without the driver line.

No top level reads these views yet, so pin access through the abstract's
obstructions, the models against flat timing of the block, and the ECO
layout's views were not checked.
