=======================
rfp integration notes
=======================

The ``rfp`` block is delivered as one hardened macro of 125.388 x 250.830 um, tall, with its west edge against the
load-store unit and data cache. It has one supply pair, VDD and VSS, and two clocks, ``clk`` at 909 ps and
``clk_reg`` at 5 ns. What the ports carry and when is in the interface document (*rfp interface*), and the floorplan
and timing plan are in the specification (*Register-file prefetch unit*, Floorplan and Clocking and timing).

Views
=====

``make views`` writes the hand-off into ``build/rfp/views`` from the final layout. Each corner's Liberty and
SPEF are written in a session that loads that corner alone.

=====================  ============================================================================
File                   Contents
=====================  ============================================================================
``rfp.lef``            abstract: pins, M9 supply straps, every layer from M1 to M9 obstructed
``rfp_slow.lib``       timing model at SS, 0.63 V, 100 C, functional mode
``rfp_fast.lib``       timing model at FF, functional mode
``rfp_slow.spef``      wires of the block, OpenRCX extraction
``rfp_fast.spef``      the same values, since the kit's extraction rules have one corner
``rfp_func.sdc``       the functional constraints with every port delay written out
``6_final.v``          netlist without fill and tap cells, macros as instances
``6_final.gds``        layout merged with the cells' and macros' GDS
=====================  ============================================================================

The scan-shift constraints are those of the block's own ``shift`` mode, in the ``constraints`` folder. The pin
order of the west edge is the pin-order table of the hand-off, which the neighbor's pins must follow.

Timing model
============

The models are written from constraints without the input driving cells, so that the user's own driver is not
counted twice. The place-and-route program leaves path exceptions given with ``-through`` or ``-to`` out of the
models and warns that they may be too tight. Those exceptions lie on the register-port crossing, inside the block.

Port budgets count from the mean clock arrival at the block's port registers. On run 9 sign-off put that mean at
319.7 ps at SS, 236.6 ps at TT and 190.0 ps at FF for ``clk``, and at 349.6, 258.7 and 205.0 ps for ``clk_reg``,
with every port register within 10.7 ps of it. A top-level tree that balances ``clk`` at the block's pin against its own registers must allow
for that insertion delay. The register-file macros have only a typical view, so every path through them carries a
10% derate and is an estimate.

Power
=====

The supply straps are on M9, 1.6 um wide in pairs every 5.4 um, so that three straps of each net lie under each
16 um bump pad of the SoC's 50 um array. The static drop analysis fed each rail only at those pads. The drop
inside the block is part of the 3% that the SoC allows for each rail, and the top's own drop adds to it.

Scan
====

``scan_en`` selects shift in all 17,380 flops, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The flops of
``clk_reg`` share one chain behind a lock-up latch. In shift both clocks must come from one tester clock at 10 ns.
Outside shift ``scan_out`` is held low.
