Run 39: sign-off of ECO 1, single-probe mode, on the routed 1.1 layout
========================================================================

The run
-------

``signoff run signoff/rfp_eco1.toml --record -j 8`` ran from 09:10 to 09:58 (48 minutes) on the build of
commit 74cccfc. That build held the 1.1 layout of run 38, whose final DEF is byte for byte that of runs 37
and 38, and the ECO that ``make eco eco-views`` made on it. A clean-checkout CI dry run of e2eb854 built both
again, and its 1.1 and ECO DEF files have the same SHA-256 as those judged here. The command wrote the 21
figures of ``rfp_eco1`` into ``runs/signoff.csv``::

   SIGNOFF PASS rfp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Some lines of the report::

   PASS  frozen       7 of 7 items passed, 460 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 823 s
   PASS  gatesim      24 of 24 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1553 s
   PASS  clocks       13 of 13 items passed, 2866 s
   PASS  goals        12 of 12 items passed, 0 s
   setup/func/SS  0.069917 ns (at least 0), u_entries.st_wait[22]$_SDFF_PP0_/QN to u_entries.st_dead[5]$_SDFF_PP0_/D
   hold/func/FF  0.009212 ns (at least 0), u_stride.g_bank[4].write_word[41]$_DFF_P_/QN to u_stride.g_bank[4].write_word[39]$_DFF_P_/SI
   hold/shift/FF  0.009212 ns (at least 0), u_stride.g_bank[4].write_word[41]$_DFF_P_/QN to u_stride.g_bank[4].write_word[39]$_DFF_P_/SI
   cells_added  12 (at most 200)
   nets_rerouted  132 (at most 1000)
   power_mw  61.345 (at most 61.5)
   cell_area_um2  14648 (at most 15000)
   placed_cells  90496 (at most 1.02e+05)

The mutant check drew its mutants over the patched RTL and left the three survivors of 1.1 (20, 92 and 95 in
``rfp_dispatch``), none on the new lines. The own hand mutants of the new lines (``make eco-mutants``), run on
the same sources with the simulator, were all caught, each by the first run that failed:

==================================  ===========================
Hand mutant                         Caught by run
==================================  ===========================
new term removed                    ``random`` seed 2
bit inverted in ``rfp_probe``       ``workload``
CTRL bit 3 resets to 1              ``workload``
bit 3 not written                   ``random`` seed 2
bit 3 not read back                 ``resets``
CTRL bit 2 used for bit 3           ``workload``
bit acts one cycle late             ``registers``
==================================  ===========================

``make eco-mutants-bad`` failed on a mutant that changes a comment only, as it must.

The patch
---------

The patch stage compared the 1.1 synthesized netlist with that of the patched RTL: 3 of 41,935 register, macro
and output inputs get another signal. It removes one gate and adds the flop and ten gates:

- ``u_regport.ctrl[3]``, a scan flop on the clock leaf and scan enable of ``ctrl[2]``, with its load mux
  (an AO33 and an inverter) from ``hold_wdata[3]`` and the write decode,
- the contest term: ``_124124_``, the OR3 that gave ``_064976_`` from three terms of the candidates and free
  slots, is replaced by an OR3, an AO32, an AND2 and an inverter that bring in ``single_probe``,
- the read-back of bit 3: an AND2 with two inverters and an AND2 behind ``_096616_``, on the way to
  ``read_hold[3]``.

One more inverter is a copy of ``_124123_``, which the 1.1 repairs had taken away and whose output the patch
reads. The apply stage routed 29 nets again: 11 new ones, and 18 of 1.1, among them the clock leaf and the
scan-enable net that the new flop joins. The repair resized four of the new cells
(``eco1_cell_1`` to INVx4, ``eco1_cell_4`` to AND2x4, ``eco1_cell_5`` to AO32x2, ``eco1_cell_2`` to SLVT) and
added no buffer. Forty-six fill cells of 1.1 gave way to the new cells, and seven new fill cells close the gaps
around them.

================  ======  =================================================================================
Frozen figure     Value   Meaning
================  ======  =================================================================================
cells_added       12      the flop and 11 gates; sign-off counts no fill
cells_removed     1       ``_124124_``, listed in ``[frozen] except``
cells_resized     0
cells_moved       0
nets_rerouted     132     the 29 nets that the stage routed again and 103 whose wires the router moved
================  ======  =================================================================================

Timing
------

The flow's own extraction of the patched layout read +24.1 ps at SS in ``func`` before the repair, on the S1
path from the WAIT bits through the candidates and the new contest cells into the entry states, and +52.8 ps
after it (``reports/eco_timing.txt``); sign-off reads +69.9 ps on the same path. The first tries of the repair
gained nothing, because the fill left no room for a larger cell: with the fill taken out during the repair and put
back afterwards, the same repair reached +52.8 ps. A trial repair on the patched database that could size
cells of 1.1 as well reached +47.1 ps on the flow's timing and was not kept.

=============================  ==============  ==============  ======================================
Risk class (own report)        1.1 (ps)        ECO 1 (ps)      Worst path after the ECO
=============================  ==============  ==============  ======================================
probe issue, S1 to the pins    384.7           246.5           ``s1_free[0]`` to ``probe_valid[0]``
register port, ``clk``         193.9           192.9           ``hold_addr[2]`` to ``read_hold[1]``
register port, ``clk_reg``     702.4           702.4           ``read_hold[25]`` to ``reg_rdata[25]``
whole block                    61.4            52.8            ``st_wait[22]`` to ``st_dead[3]``
=============================  ==============  ==============  ======================================

Figures against 1.1
-------------------

=============================  ====================  ====================
Figure (sign-off)              Run 37 (1.1)          Run 39 (ECO 1)
=============================  ====================  ====================
setup, ``func`` SS             +78.0 ps              +69.9 ps
hold, ``func`` / ``shift`` FF  +9.2 / +9.2 ps        +9.2 / +9.2 ps
port registers against mean    26.9 ps               27.0 ps
clock-pin slew, TT             36.2 ps               36.2 ps
mean clock arrival, SS / FF    359.3 / 208.0 ps      359.3 / 208.0 ps
power, workload at TT          61.34 mW              61.35 mW
cell area                      14,647 um2            14,648 um2
placed cells                   90,485                90,496
wire length                    887,842 um            888,452 um
static drop, VDD / VSS         0.87% / 1.53%         0.87% / 1.53%
=============================  ====================  ====================

The own checks on the ECO all passed on this build: floorplan, pin order, routed design (no router, antenna or
unrouted fault), threshold share, scan shift through the 16 chains (chain 9 now 1,087 flops), its bad case, the
four-state run, the clock-gate and LQ-record monitors with the patched bench and their bad cases, the risk paths,
and the equivalence of the ECO's netlist with the patched RTL (32 s). The picture ``r39_eco_floorplan.png``
marks the twelve new cells.

What failed or went unchecked
-----------------------------

- The first equivalence run of the ECO compared its netlist with the 1.1 RTL, because the script read the
  block's design description; it reported a difference at ``probe_valid[1]``. The script now takes the ECO's
  description.
- An earlier sign-off of the same layout was stopped, because a sub-make of the own checks with the patched RTL
  list rebuilt the release's technology set-up under it; the checks now call their scripts directly.
- The patched bench predicts a CTRL write's access edge as the third core edge after the register-port edge.
  Run on the synthesized netlist with the kit's cell models and 0.1 ns on every flop output, the synchronizer
  takes the request one edge later, which the specification allows (the fourth edge), and the bench's
  write-timing checks fail there. The sign-off's gate-level runs, without delays, pass.
- Review finding R23's two cases (a contest or a kill at the access edge) are not directed bench cases.
