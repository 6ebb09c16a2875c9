=========================
Project Sign-off Checks
=========================

1. Checks
=========

The sign-off command does not trace scan chains, simulate reset in four
states, count threshold flavours or read the slew at every pin of the clock
tree. The project checks these itself, and ``make signoff`` runs them after the
command through ``make checks``. Each check is listed below.

======================  ======================  =====================================================
Target                  Input                   Fails when
======================  ======================  =====================================================
``check-scan-shift``    final netlist           a chain is missing, empty, forked, looped or crosses
                                                a clock domain, a flop is on no chain, or
                                                ``scan_out`` differs from the shifted pattern in any
                                                cycle
``check-reset-x``       RTL and final netlist   ``cmd_ready``, ``tx_event_ready``,
                                                ``rx_event_ready`` or ``launch_valid`` is X or Z after
                                                reset, or ``ring_out_valid`` is once
                                                ``ring_in_valid`` has been known for two ring edges
``check-vt-mix``        final DEF               SLVT cells are more than ``SLVT_MAX_SHARE`` of the
                                                standard cells
``check-clock-tree``    final DEF and SPEF      a clock pin's slew is over 60 ps at TT, or over a
                                                ``set_max_transition -clock_path`` limit of the
                                                mode's constraints at any corner
======================  ======================  =====================================================

The scan test shifts a pseudo-random pattern through all 16 chains at once,
with both clocks at 10 ns and ``scan_en`` high, for twice the longest chain
plus 32 cycles. The expected image is the input delayed by the traced chain
length and inverted where the chain holds an odd number of inversions, because
every SDFH flop drives only QN. The reset test holds ``rst_n`` and
``ring_rst_n`` low for 8 rising edges of ``ring_clk``, the minimum of the
Trigger Engine Interface Specification, section 3.2, and then idles for 400
core cycles.

Fillers, decaps, taps and macros are left out of the flavour count, and the
report gives their numbers. The clock tree check reports the worst slew of
each pin kind, the insertion delay and the skew (the spread of latency over
the registers) for each clock, mode and corner. Netlists are simulated with
zero delay from an unknown start.

2. Failure on Bad Inputs
========================

Each check was run on a bad input and failed with the message below. The
target ``make test-checks`` repeats all of them and passes only when each
check fails in the expected way.

=====================================  ==================================  ==========================================
Bad input                              Fault                               Failing output
=====================================  ==================================  ==========================================
``tests/cases/scan_gated_chain.v``     chain 6 behind a clock gate whose   ``chain  6  length  2  invert 0  compared
                                       test enable is tied low             35  errors  35``, ``SCAN SHIFT FAIL``
``tests/cases/scan_empty_chain.v``     ``scan_in[11]`` drives              ``FAIL chain 11: the chain is empty``
                                       ``scan_out[11]`` directly
``tests/cases/reset_x_unreset.sv``     ``cmd_ready`` has no reset          ``cmd_ready samples 400 unknown 400``,
                                                                           ``RESET X FAIL``
``tests/cases/vt_mix_slvt_heavy.def``  3 of 7 cells are SLVT               ``VT MIX FAIL: SLVT is 42.86% of cells,
                                                                           above 32%``
``tests/cases/clock_slew_tight.sdc``   a clock-path limit of 5 ps          ``FAIL tight TT: clkbuf_0_clk/A (buffer)
                                                                           295.0 ps over the constraints limit of
                                                                           5.0 ps``
=====================================  ==================================  ==========================================

The gated chain passes the trace and fails only in simulation, where the
chain's output stays unknown::

    chain 6 cycle 2: scan_out x, expected 0
    chain 6 cycle 3: scan_out x, expected 0
    chain  6  length     2  invert 0  compared    35  errors    35
    ERROR: tb/scan_shift_tb.sv:141: SCAN SHIFT FAIL: 1 chains do not shift their pattern

The unreset ready is unknown at every sample after the reset::

    76.440 ns: cmd_ready is x
          cmd_ready  samples   400  unknown   400
     tx_event_ready  samples   400  unknown     0
    ERROR: tb/reset_x_tb.sv:152: RESET X FAIL: 1 control outputs unknown after reset

A missing input fails too. The targets depend on their files, and the scripts
stop with ``missing`` before any work, as when no SPEF exists for a corner.

3. Runs on the Design
=====================

The checks were run on the flow's databases as they became available. The
results are listed below.

==================  ====================================  ==================================================
Check               Database                              Result
==================  ====================================  ==================================================
scan shift          netlist after stitching (3_global)    pass, 7,572 flops in 16 chains (chains 0 to 13
                                                          of 493, chain 14 of 481, chain 15 of 189 on
                                                          ``ring_clk``), 32 s
reset X             RTL                                   pass
reset X             synthesized netlist, 3_global and     pass, all five outputs known at all 400 and 47
                    6_placed netlists                     samples
Vt mix              6_placed DEF                          pass, SLVT 6.20% (2,246 of 36,226 cells), LVT
                                                          93.80%, 11,815 taps and 24 macros left out
clock tree          not yet run                           the flow had not reached the clock tree
==================  ====================================  ==================================================

The clock tree check was tried on a tree built outside the flow on the
6_placed layout, with wires estimated from placement. It ran in 3 min 20 s for
both modes and three corners and failed as it should, with 295 ps at the input
of the root buffer at TT. That tree was a trial of the script and says nothing
of the flow's own tree.

4. Limits of the Checks
=======================

The scan and reset simulations have no delays, so hold in shift mode and the
reset's timing are left to timing sign-off. The reset test covers an idle
block only. In shift mode the timer passes no rising edge through a clock gate
whose test enable is held at 1, so the shift-mode insertion delay and skew
cover only the registers that no gate feeds (2,349 of 7,407 core registers on
the trial tree). The report says how many were left out. Slews are read at
every pin in both modes.
