Run 34: sign-off of the 1.1 layout
==================================

The run
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean clone of commit 8ba4107 in an empty build folder,
with the locked limits beside it, from 01:15 to 02:19 (64 minutes). Commit 8ba4107 differs from run 33's in
the routed repair's hold margin alone, 17 ps in place of 10 ps. The target rebuilt the technology set-up, synthesis
and every stage to the GDS and the views, ran every own check, all of which passed and whose bad cases failed as
they must, and then the sign-off command, whose ``--record`` renewed ``runs/signoff.csv``::

   SIGNOFF PASS rfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some lines of the report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 645 s
   PASS  clocks       13 of 13 items passed, 2824 s
   PASS  power        4 of 4 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1155 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  lvs          7 of 7 items passed, 487 s
   PASS  goals        10 of 10 items passed, 0 s
   setup/func/SS  0.076063 ns (at least 0), g_match[0].u_match.a1_lqid[4]$_DFF_P_/QN to u_dispatch.tr_key[8]$_DFF_P_/D
   hold/func/FF  0.012592 ns (at least 0), u_context.g_bank[1].queue_entry[59]$_DFFE_PP_/QN to u_context.g_bank[1].u_sram.u_macro/wdata_in[1]
   hold/shift/FF  0.010064 ns (at least 0), reg_wdata[28] to u_regport.hold_wdata[28]$_DFFE_PP_/D
   port_skew/func/SS/clk  0.025403 ns (at most 0.04545), u_dispatch.d1_pc[99]$_DFF_P_/CLK at 0.3855, mean 0.3601; 0 of 1107 port registers over
   slew/func/TT  42.124 ps (at most 60), u_dispatch.g_group[5].g_row[4].key[9]$_DFFE_PP_/CLK; 0 of 17381 pins over
   drop/VDD  0.867 % (at most 3), 6.07 mV at _088306_ (48.897, 119.61)
   drop/VSS  1.5294 % (at most 3), 10.7 mV at clk_macro_24 (111.51, 247.86)
   bench_lookups_per_cycle  4 (at least 4)
   bench_probes_per_cycle  2 (at least 2)
   bench_completions_per_cycle  3 (at least 3)
   die_area_um2  31451 (at most 31452)
   power_mw  61.409 (at most 61.5)
   cell_area_um2  14805 (at most 15000)
   placed_cells  93180 (at most 1.02e+05)
   setup_slack_func_SS_ns  0.076063 (at least 0.045)
   hold_slack_func_FF_ns  0.012592 (at least 0.007)
   hold_slack_shift_FF_ns  0.010064 (at least 0.007)

Figures
-------

==============================================  ====================  ====================
Figure                                          Run 17 (release 1.0)  Run 34
==============================================  ====================  ====================
setup, ``func`` SS / FF                         +57.2 / +238.0 ps     +76.1 / +242.3 ps
setup, ``shift`` SS / FF                        +501.2 / +669.2 ps    +392.4 / +625.0 ps
hold, ``func`` SS / FF                          +16.8 / +7.4 ps       +21.0 / +12.6 ps
hold, ``shift`` SS / FF                         +16.8 / +7.4 ps       +21.0 / +10.1 ps
port registers against the mean arrival, SS     18.3 ps               32.8 ps
clock-pin slew, TT                              43.9 ps               42.1 ps
static drop, VDD / VSS                          0.76% / 1.62%         0.87% / 1.53%
power, workload at TT                           64.92 mW              61.41 mW
synthesized / placed cells                      90,523 / 109,060      77,862 / 93,180
cell area                                       15,661 um2            14,805 um2
wire length                                     970,541 um            892,127 um
hold buffers inserted by the clock-tree stage   3,258                 2,494
cells placed by the hold repair, final          3,297                 5,423
router violations, DRC, LVS                     0, pass, pass         0, pass, pass
slack correlation, within 25 ps                 99.7%                 98.8%
largest layer RC error                          4.5%                  1.6%
stage drift, placement p95 / margin             193.7 / 215 ps        91.2 / 130 ps
worst risk class                                65.0 ps (macro read)  79.0 ps (macro read data)
==============================================  ====================  ====================

The power breakdown by group (``make power-breakdown`` on this run's power check)::

   group                     cells   area um2  internal mW  switching mW  leakage mW  total mW
   register files               18     4775.2        0.000         0.045      0.0000     0.045
   registers                 17381     6367.5       10.431         0.918      0.0499    11.399
   clock gates                1391      401.6        0.562         0.250      0.0051     0.817
   clock tree buffers         1237      214.9        2.762         4.263      0.0039     7.028
   hold buffers               5423      342.1        0.102         0.112      0.0002     0.214
   port buffers               1203      111.2        0.082         0.136      0.0001     0.218
   repair buffers             3993      257.0        0.223         1.662      0.0135     1.899
   tie cells                    33        1.4        0.000         0.000      0.0000     0.000
   combinational logic       62519     7109.7        2.909         5.607      0.0722     8.589
   all                       93198    19580.7       17.071        12.993      0.1450    30.209

The routed repair's 17 ps hold margin added 2,748 delay cells to run 33's layout, for 160 um2 and about 0.08 mW,
most of them on paths that met the 10 ps margin before. The cause that called for it is the ``clk_reg`` root
delay, which the clock-tree stage sets against the core clock's mean arrival on its own estimate, 30 ps above the
mean that sign-off reads on the final layout (run 33 record); setting that delay against the final mean would let
the margin return to 10 ps (run 36 found the flow's figure set apart from sign-off's by the register that the port
budgets count from instead; run 36 record). The pictures are ``r34_floorplan.png``, ``r34_route.png`` and the drop maps
``r34_ir_VDD.png`` and ``r34_ir_VSS.png``, and the correlation and drift tables are in ``r34_correlation.rst``.

Not run
-------

``make release`` has not been run on the 1.1 layout, so the release bars and the record check against this run's
``signoff.csv`` are still to come.
