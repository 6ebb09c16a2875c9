=====================================
Run scan_hold: Scan Chains by Leaf
=====================================

1. Run
======

The first clock tree on the RTL of run layout_01 added 4,092 hold buffers,
and the repair after global routing another 2,677, which took the block from
42,771 cells at placement to 50,318. Hold is repaired at both corners with a
10 ps margin.

2. Diagnosis
============

Of the hold buffers added at the tree, 2,211 drove a scan input (SI) directly
and 1,135 drove another hold buffer. The chains were stitched after global
placement in a serpentine over the rows, so neighbours in a chain sat under
different leaves of the tree. A scan path has no logic, only the flop's clock
to output of about 33 ps at FF, and a skew of 40 ps between two leaves, with
5% of derate on the clock paths that they do not share, takes it below the
hold time, the 8 ps uncertainty and the margin.

3. Fix
======

``flow/scan_reorder.tcl`` runs after the tree. It traces each chain from its
scan input, keeps the chain's flops and ends, and regroups the flops by the
clock net at their clock pin, latest leaf first, so that a scan path between
two leaves runs from a later clock to an earlier one. The stages of a
synchronizer move together, so a chain still never ends on a first stage.
Buffers and inverters that drove only the old scan paths are removed. The
chain report lists the new order.

4. Result
=========

The figures before and after the change are listed below. Ordering the
leaves by their first appearance in the chain, rather than by latency, gave
1,934 hold buffers at the tree.

===============================  ===============  ===============
Figure                           Serpentine       By leaf
===============================  ===============  ===============
Hold buffers at the tree         4,092            1,883
of which driving an SI pin       2,211            about 90
Cells after the tree             47,570           45,429
Cells after global route         50,318           46,267
Leaves per chain (0 to 14)       (not grouped)    24 to 74
Leaves of chain 15 (ring_clk)    (not grouped)    7
WNS after global route           +65.1 ps         +80.8 ps
===============================  ===============  ===============

The remaining hold buffers sit mostly on the command, event and ring input
registers, whose minimum input delay of 0 ps at the mean clock arrival needs
them, and on the counter SRAM write pins.
