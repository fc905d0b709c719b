Run 36: sign-off of the layout with the clk_reg root delay aimed at the routed mean, one goal missed
====================================================================================================

The run
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean clone of commit a1e19a0 in an empty build folder,
with the locked limits beside it, from 03:35 to 04:52 (77 minutes, most of it beside the release run of run 35).
Commit a1e19a0 aims the ``clk_reg`` root delay at the core clock's mean arrival at the fast corner, 16.8 ps below
the tree stage's estimate of it, and returns the routed repair's hold margin from 17 to 10 ps. Every own check
passed and every bad case failed as it must; the sign-off command gave::

   FAIL  goals        9 of 10 items passed, 0 s
   SIGNOFF FAIL rfp (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

   hold/shift/FF  0.005462 ns (at least 0), reg_wdata[8] to u_regport.hold_wdata[8]$_DFFE_PP_/D
   hold/func/FF   0.009212 ns (at least 0), u_stride.g_bank[4].write_word[41]$_DFF_P_/QN to u_stride.g_bank[4].write_word[39]$_DFF_P_/SI
   setup/func/SS  0.07795 ns (at least 0), g_match[0].u_match.a1_lqid[4]$_DFF_P_/QN to u_dispatch.tr_key[8]$_DFF_P_/D
   port_skew/func/SS/clk_reg  0.011845 ns (at most 0.25), u_regport.hold_addr[2]$_DFFE_PP_/CLK at 0.3508, mean 0.3626
   power_mw  61.342 (at most 61.5)
   cell_area_um2  14646 (at most 15000)
   placed_cells  90468 (at most 1.02e+05)
   hold_slack_shift_FF_ns  0.005462 (at least 0.007)

Its ``--record`` wrote ``runs/signoff.csv`` in the run's own clone, which was not kept.

What the root delay gave
------------------------

The chain has 9 buffers in place of 10. Sign-off's mean arrival of the ``clk_reg`` registers is now 209.9 ps at FF
against 208.0 ps over all registers in ``shift`` (run 34: 224.4 against 208.2 ps), and at SS the two trees' port
registers read 362.6 and 359.3 ps. The layout places 2,713 cells by the hold repair against run 34's 5,423, 90,468
cells against 93,180, 14,646 um2 against 14,805 um2, at 61.34 mW against 61.41 mW.

Cause of the miss
-----------------

The flow's routed repair read the register port's inputs in ``shift`` at FF at 10.1 ps; sign-off at 5.5 ps. The
clock side of the path is the same in both (capture at 222.3 ps, against 222.6 ps in the flow), but the input delay
counts from a different register. The port budgets count from the register nearest the mean clock arrival, which
the constraints choose when they are read. The routed repair read them before the extraction, so the register was
chosen on the estimate, and its early arrival at FF on the extraction was 199.1 ps; sign-off, reading its own
extraction, takes one that arrives at 192.4 ps. Read after the extraction, the flow chooses a register whose
early arrival is 193.4 ps, within 1 ps of sign-off's, in ``func`` (``clk`` 193.4 against 192.6 ps, ``clk_reg``
197.4 against 197.2 ps) as in ``shift``. This is also the 6.8 ps that run 33 missed by at the same inputs, which
its record put on the ``clk_reg`` root delay; the root delay made those inputs' hold larger to meet, but the
flow saw that part.

The inputs of the ``clk_reg`` registers in ``shift`` have no clock path in common with the register that their
budget counts from, since the two trees start at different pins, so the whole on-chip variation of both
trees, about 30 ps at FF between the reference's early and the capture's late arrival, falls on them. The
``HB4xp67`` port buffer covers most of it, and the hold repair the rest.

The routed repair now reads the constraints after the extraction (commit b14edab), and run 37 repeats the
sign-off.

Figures
-------

==============================================  ====================  ====================
Figure                                          Run 34                Run 36
==============================================  ====================  ====================
setup, ``func`` SS / FF                         +76.1 / +242.3 ps     +78.0 / +246.9 ps
setup, ``shift`` SS / FF                        +392.4 / +625.0 ps    +391.4 / +625.1 ps
hold, ``func`` SS / FF                          +21.0 / +12.6 ps      +13.9 / +9.2 ps
hold, ``shift`` SS / FF                         +21.0 / +10.1 ps      +13.9 / +5.5 ps
port registers against the mean arrival         32.8 ps (shift, SS)   26.9 ps (func, SS)
clock-pin slew, TT                              42.1 ps               36.2 ps
static drop, VDD / VSS                          0.87% / 1.53%         0.87% / 1.53%
power, workload at TT                           61.41 mW              61.34 mW
synthesized / placed cells                      77,862 / 93,180       77,862 / 90,468
cell area                                       14,805 um2            14,646 um2
wire length                                     892,127 um            887,801 um
hold buffers inserted by the clock-tree stage   2,494                 2,502
cells placed by the hold repair, final          5,423                 2,713
slack correlation, within 25 ps                 98.8%                 99.5%
stage drift, placement p95 / margin             91.2 / 130 ps         89.4 / 130 ps
worst risk class                                79.0 ps (macro read)  79.5 ps (macro read data)
==============================================  ====================  ====================

The cells placed by the hold repair are counted by name in the final DEF. No pictures were drawn from this run.
