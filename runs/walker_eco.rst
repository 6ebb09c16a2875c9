===========================================================
Run walker_eco: Functional ECO of the Walker Hold
===========================================================

1. Run
======

Release 1.1 changes the walker hold of ``rtl/command_intake.sv`` and
``rtl/chain_walker.sv`` (``eco/walker/rtl.patch``) on both routed databases,
the base's ``10_final`` and the revised top's ``eco_5_final``. The stage is
one script run twice (``eco/walker.mk``):

1. The patched RTL is synthesized with the base's script and settings.
2. ``scripts/functional_patch.py`` compares every register, macro and output
   port input of that netlist with the database's netlist, by random words at
   three densities of ones and then by SAT, and writes the odb commands of
   the patch.
3. ``eco/walker_place.tcl`` applies it, removes the old cones' gates that
   drive nothing, places the new cells near their loads with every other cell
   locked, repairs the changed neighbourhood on global-route wires and routes
   the changed nets incrementally.
4. ``eco/eco_route.tcl``, the script of the launch port ECO, routes, repairs
   on extracted wires, fills and writes the final files.

The clock tree's buffers, inverters and gates carry dont-touch from the
patch on, and every cell outside the neighbourhood (the new cells and the
logic cells that share a net with them) does too, so that no repair reaches
the signed-off rest of the block. No flop is added.

2. Attempts
===========

The stage found its form in the five attempts listed below, each on the
base's routed database. Cells are those of the patch, before repair, and the
slack is the worst setup slack on global-route wires after the patch (and
its repair, where there was one).

=======  =====================================  ========  ====================
Attempt  Patch and repair                       Cells     Result
=======  =====================================  ========  ====================
1        new cones matched to the database by   22,501    8,557 endpoints
         structural hashes                                 differ; not placed
2        matched by function (words and SAT);   1,524     -810.5 ps, at the
         draft rule with a queue bypass; no                SRAM address pins
         repair
3        read chosen without the hold; repair   1,463     +21.5 ps, but 4,606
         over the whole design                             cells added or
                                                           resized
4        repair in the neighbourhood only       1,463     +6.2 ps, 2,530 cells
                                                           added or resized
5        the 1.0 hold net tied off; repair      953       +14.6 ps, 2,040;
         without pin swaps, copies, buffer                 kept: -15.6 ps,
         removal and the last step, which may              2,010, routed
         touch the clock tree                              +2.1 ps
=======  =====================================  ========  ====================

Synthesis restructures the whole flat netlist when a few RTL lines change,
so in attempt 1 even the counter banks' cones differed in structure and
8,557 endpoints would have been rebuilt. Matching by function found 285
changed endpoints, exactly the registers and SRAM pins that the RTL change
reaches: the pending, reading, armed and fired flags of the 32 entries, the
walker's staged read and queue mask, and the address and enable pins of the
eight trigger-word SRAMs. Random words alone had found 249 of them; a rare
state (one entry picked while another is queued) hides the rest, which is why
every match is proved by SAT.

In attempt 2 a held queue head let a pick read from another SRAM. That put
the hold on the select of the trigger-word address mux, through the queue's
next descriptor and its SRAM compare, and the placed path to the SRAM address
pins missed by 810 ps, against +10.4 ps before the patch. The rule was
revised before the review ended: the read is chosen as in 1.0 without the
hold, and a read whose SRAM is held is not issued (Trigger Engine Interface
Specification, section 7.3).

In attempt 3 repair over the whole design resized 9,421 cells and rerouted
17,000 nets, because the global-route estimates of a routed design differ
from its extracted wires. Attempt 4 kept every cell outside the neighbourhood
from repair. In attempt 5 the repair first rebuilt 276 cones of logic and
took out 216 of the base's buffers for +14.6 ps. The kept setting changes
fewer cells of the base and never the clock tree, and the router and the
repair on extracted wires then gave +2.1 ps.

The 1.0 hold was one net of the database, which paused every read. Attempt 5
finds it by its function of the command registers (``eco/walker/hold.py``)
and ties it off, so that the 1.0 read selection becomes the 1.1 request and
only the per-SRAM hold and the bookkeeping of an issued read are new. The
patch fell to 953 cells and 236 changed endpoints (the command register's
state now also differs, because synthesis had shared the tied net there).

3. Figures
==========

The development runs of attempt 5 on both levels gave the figures below, from
the whole sign-off command on each (output folders ``walker_try1`` and
``eco_walker_try1``, outside the repository). Both passed every check but
``record``, which needs a first ``--record`` run for a new configuration;
run release_1_1 then rebuilt and recorded both.

==============================  ================  ================
Figure                          Base + ECO        Revised + ECO
==============================  ================  ================
Endpoint pins changed           236               236
Patch cells added, removed      953, 655          953, 655
Setup, hold on placed wires     -487.3, +9.3 ps   -487.3, +9.3 ps
before repair
After repair                    -15.6, +12.2 ps   -10.0, +12.2 ps
Routed, flow's own timing       +2.1, +13.4 ps    +7.4, +13.4 ps
Router violations               0                 0
Sign-off setup at SS            +17.4 ps          see run release_1_1
Sign-off hold at FF             +13.0 ps
Cells added, removed            1,963, 655
Cells resized, moved            529, 163
Nets rerouted                   9,813
Frozen pins, order, outline,    pass              pass
clock tree
==============================  ================  ================

The fire pick's path to the address and enable pins of the trigger-word
SRAMs was timed with placement estimates in a session of its own on each
database (``make walker-read-path``, base level). It had +95.6 ps on the
routed base, -333.7 ps right after the patch, whose copied cells keep the
sizes of synthesis and stand up to 14.5 um from their loads, and +78.1 ps
after the repair. The worst path to those pins starts at the command's wait
counter, as in 1.0 (+10.4 ps before, -489.5 ps after the patch, -30.5 ps
after the repair, placement estimates), because the forced hold now selects
each SRAM's address.

4. Not Run
==========

The patch's own word and SAT comparison is not a sign-off check. The
sign-off command's equivalence checks (``equiv`` against the patched RTL's
netlist, ``rtl`` against the patched RTL) judge the result. Attempts 1 to 4
were not signed off.
