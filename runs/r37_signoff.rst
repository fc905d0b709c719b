Run 37: sign-off of the 1.1 layout with the routed repair reading the constraints on extraction
===============================================================================================

The run
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean clone of commit b14edab in an empty build folder,
with the locked limits beside it, from 04:53 to 06:08 (75 minutes). Commit b14edab differs from run 36's in the
routed repair alone, which now reads the constraints after the extraction, so that the port budgets count from
the register that sign-off also takes. The target rebuilt the technology set-up, synthesis and every stage to the
GDS and the views, ran every own check, all of which passed and whose bad cases failed as they must, and then the
sign-off command, whose ``--record`` renewed ``runs/signoff.csv``::

   SIGNOFF PASS rfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some lines of the report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 999 s
   PASS  clocks       13 of 13 items passed, 3426 s
   PASS  power        4 of 4 items passed, 1147 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  goals        10 of 10 items passed, 0 s
   setup/func/SS  0.077955 ns (at least 0), g_match[0].u_match.a1_lqid[4]$_DFF_P_/QN to u_dispatch.tr_key[8]$_DFF_P_/D
   hold/func/FF  0.009212 ns (at least 0), u_stride.g_bank[4].write_word[41]$_DFF_P_/QN to u_stride.g_bank[4].write_word[39]$_DFF_P_/SI
   hold/shift/FF  0.009212 ns (at least 0), u_stride.g_bank[4].write_word[41]$_DFF_P_/QN to u_stride.g_bank[4].write_word[39]$_DFF_P_/SI
   port_skew/func/SS/clk  0.026934 ns (at most 0.04545), u_dispatch.d1_pc[99]$_DFF_P_/CLK at 0.3862, mean 0.3593; 0 of 1107 port registers over
   slew/func/TT  36.212 ps (at most 60), u_dispatch.g_group[5].g_row[4].key[9]$_DFFE_PP_/CLK; 0 of 17381 pins over
   drop/VDD  0.87043 % (at most 3), 6.09 mV at _088306_ (48.897, 119.61)
   drop/VSS  1.5291 % (at most 3), 10.7 mV at clk_macro_24 (111.51, 247.86)
   power_mw  61.342 (at most 61.5)
   cell_area_um2  14647 (at most 15000)
   placed_cells  90485 (at most 1.02e+05)
   setup_slack_func_SS_ns  0.077955 (at least 0.045)
   hold_slack_func_FF_ns  0.009212 (at least 0.007)
   hold_slack_shift_FF_ns  0.009212 (at least 0.007)

The register port's inputs, which had read 5.5 ps in ``shift`` at FF in run 36, are no longer among the worst
hold paths; the flow's own reading of them on this layout, with the constraints read after the extraction, is
10.9 ps and more.

Figures
-------

==============================================  ====================  ====================  ====================
Figure                                          Run 17 (release 1.0)  Run 34                Run 37
==============================================  ====================  ====================  ====================
setup, ``func`` SS / FF                         +57.2 / +238.0 ps     +76.1 / +242.3 ps     +78.0 / +246.9 ps
setup, ``shift`` SS / FF                        +501.2 / +669.2 ps    +392.4 / +625.0 ps    +391.4 / +625.1 ps
hold, ``func`` SS / FF                          +16.8 / +7.4 ps       +21.0 / +12.6 ps      +13.9 / +9.2 ps
hold, ``shift`` SS / FF                         +16.8 / +7.4 ps       +21.0 / +10.1 ps      +13.9 / +9.2 ps
port registers against the mean arrival         18.3 ps               32.8 ps               26.9 ps
clock-pin slew, TT                              43.9 ps               42.1 ps               36.2 ps
static drop, VDD / VSS                          0.76% / 1.62%         0.87% / 1.53%         0.87% / 1.53%
power, workload at TT                           64.92 mW              61.41 mW              61.34 mW
synthesized / placed cells                      90,523 / 109,060      77,862 / 93,180       77,862 / 90,485
cell area                                       15,661 um2            14,805 um2            14,647 um2
wire length                                     970,541 um            892,127 um            887,842 um
hold buffers inserted by the clock-tree stage   3,258                 2,494                 2,502
cells placed by the hold repair, final          3,297                 5,423                 2,730
router violations, DRC, LVS                     0, pass, pass         0, pass, pass         0, pass, pass
slack correlation, within 25 ps                 99.7%                 98.8%                 99.5%
largest layer RC error                          4.5%                  1.6%                  2.8%
stage drift, placement p95 / margin             193.7 / 215 ps        91.2 / 130 ps         89.4 / 130 ps
worst risk class                                65.0 ps (macro read)  79.0 ps (macro read)  79.5 ps (macro read data)
==============================================  ====================  ====================  ====================

The port-register figure is the largest over both modes and the three corners (run 34: ``shift`` at SS, where
the ``clk_reg`` registers came late; run 37: ``func`` at SS). The cells placed by the hold repair are the own
count of ``make power-breakdown`` on this run's power check. The power breakdown by group::

   group                     cells   area um2  internal mW  switching mW  leakage mW  total mW
   register files               18     4775.2        0.000         0.045      0.0000     0.045
   registers                 17381     6367.5       10.429         0.931      0.0499    11.410
   clock gates                1391      401.6        0.562         0.248      0.0051     0.815
   clock tree buffers         1236      214.7        2.761         4.254      0.0039     7.019
   hold buffers               2730      183.9        0.053         0.075      0.0001     0.128
   port buffers               1203      111.3        0.082         0.137      0.0001     0.219
   repair buffers             3993      257.1        0.224         1.671      0.0135     1.909
   tie cells                    33        1.4        0.000         0.000      0.0000     0.000
   combinational logic       62518     7109.6        2.910         5.615      0.0722     8.597
   all                       90503    19422.4       17.021        12.977      0.1450    30.142

Against run 34, the hold buffers fall from 5,423 to 2,730 cells, 342.1 to 183.9 um2 and 0.214 to 0.128 mW. Hold
slack at FF is 9.2 ps in both modes, 2.2 ps over the goal of 7 ps and 0.8 ps under the routed repair's 10 ps
margin, on a scan link between two flops of one stride bank.

The pictures are ``r37_floorplan.png`` (``make floorplan-picture``), ``r37_route.png`` (``make image-route``,
reduced to half size) and the drop maps ``r37_ir_VDD.png`` and ``r37_ir_VSS.png`` (``make ir-map``).
