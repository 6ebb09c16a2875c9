==================================================
Run metal_reach: Metal-Only Put-Field Hold Patch
==================================================

1. Run
======

``make metal-reach`` derives the gate-level patch of the release 1.2
put-field hold on each spare level's own netlist and compares it with the
spares in reach (``scripts/metal_reach.py``). It ran on both spare levels
of the spare stage and failed on both with the same figures.

2. Patch
========

The 1.1 hold (``put_write_valid & forced``) is one net of the database,
found by its function: an ``AO21x2`` gives its complement, and a tree of 19
buffer and inverter nets takes it to 62 gates of the fire picker. Synthesis
merged the hold into each entry's request, so the picker's loads of the
hold are per entry and per group of entries. The patch keeps that net as
the source of the new hold, ties its 62 picker loads off, and gives each
entry ``held = hold & (descriptor[2:0] == command[2:0])``, which masks the
entry's fired flag at the picker's loads of it (1 to 5 loads an entry, 77
in all, found as the loads whose cone reaches the round-robin registers).
The pointer's enable takes the hold too.

No net of the netlist gives a bit of an entry's descriptor against the
command's, nor the whole compare of bits 2:0, so each entry needs three
one-bit compares. The patch needs the gates listed below and moves 140 load
pins.

==========================================  =====
Gate kind                                   Count
==========================================  =====
One-bit compare (``XOR2`` or ``XNOR2``)     96
Two-input and-or                            97
And-or-invert with its inverter             64
Total                                       257
==========================================  =====

3. Spares in Reach
==================

The picker's loads of the 32 fired flags lie in about 30 by 25 um around
(128, 85) um. The spares within reach of them are listed below.

============  ========  ========  ==========  =================  ==================
Reach         Clusters  Compares  Two-input   And-or-invert,     Short
                                              inverters
============  ========  ========  ==========  =================  ==================
25 um         9         18        36          36                 78, 61 and 28
50 um         24        48        96          96                 48 compares
============  ========  ========  ==========  =================  ==================

The patch cannot be mapped onto the spares, so the metal-only ECO was not
routed, no base-layer cell was added, and the levels trigger_engine_metal
and trigger_engine_eco_metal are not built. The item stays open in
``signoff/pending``. The plan would need about 100 compare cells and 160
two-input cells within 25 um of the fire picker, some 11 compare cells in
each cluster in reach, or a compare-rich spare block beside the picker.
Compares at 50 um would also lengthen the hold's path into the picker,
whose timing was not estimated.
