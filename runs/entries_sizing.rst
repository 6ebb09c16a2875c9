==================================
Run entries_sizing: Entry Count
==================================

1. Run
======

The core RTL was synthesized flat at the SS corner with LVT cells and the
project's functional constraints, at 16, 24 and 32 entries, to set
``ENTRIES``. A second synthesis at 24 entries kept the module hierarchy to
count each unit. Both used the commit that first held every unit (d70b586,
with ``ENTRIES`` overridden in the synthesis command only).

2. Figures
==========

The counts are listed below. The 16-entry count comes from a build a few
RTL edits earlier, which was about 400 cells smaller at 24 entries.

=========  ==========  ===========  ==================  ===================
ENTRIES    Cells       Registers    Estimated slack     With 25% added
=========  ==========  ===========  ==================  ===================
16         27,784      6,054        35 ps               34,700
24         33,487      7,572        22 ps               41,900
32         39,544      8,924        20 ps               49,400
=========  ==========  ===========  ==================  ===================

3. Decision
===========

An entry costs about 720 cells, close to the plan's 700, but the rest of the
design came out smaller than planned, so 24 entries would leave the block
near 42,000 cells. ``ENTRIES`` was set to 32, which comes nearest the
planned 50,000 cells without padding. Run base_01 then placed 42,759 cells
after setup repair.

4. Not Checked
==============

The hierarchical count is not optimized across unit borders and is 13%
above the flat one. The estimated slack is synthesis's own and carries no
placement.
