Run 33: sign-off of the 1.1 layout, one goal missed
===================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean clone of commit f23ec34 in an empty build folder,
with the locked limits beside it, from 00:09 to 01:10 (60 minutes). It rebuilt the technology set-up, synthesis
and every stage to the GDS and the views, ran every own check, all of which passed and whose bad cases failed as
they must, and then the sign-off command::

   FAIL  goals        9 of 10 items passed, 0 s
           fail hold_slack_shift_FF_ns: 0.003163 (at least 0.007)
   SIGNOFF FAIL rfp (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

   hold/shift/FF  0.003163 ns (at least 0), reg_wdata[19] to u_regport.hold_wdata[19]$_DFFE_PP_/D
   hold/func/FF   0.008694 ns (at least 0), u_dispatch.d3_lqid[23]$_DFF_P_/QN to u_dispatch.d4_lqid_q[23]$_DFF_P_/D
   slew/func/TT   42.083 ps (at most 60), u_dispatch.g_group[5].g_row[4].key[9]$_DFFE_PP_/CLK; 0 of 17381 pins over
   port_skew/func/SS/clk  0.025385 ns (at most 0.04545), u_dispatch.d1_pc[99]$_DFF_P_/CLK at 0.3854, mean 0.3601
   drop/VDD  0.86643 % (at most 3), 6.06 mV at _088306_ (48.897, 119.61)
   drop/VSS  1.5289 % (at most 3), 10.7 mV at clk_macro_24 (111.51, 247.86)

Cause
-----

In ``shift`` both clocks come from the tester clock, and the register port's inputs are timed against its mean
arrival over all registers. The clock-tree stage delays the ``clk_reg`` root until its mean arrival meets the core
clock's mean at SS on the tree stage's estimate, 390.2 ps; sign-off's own mean of the final layout is 360.1 ps,
and its ``clk_reg`` registers arrive at 387.0 ps. The inputs of ``clk_reg`` registers therefore meet hold in
``shift`` at FF 6.8 ps worse than the flow's own report, which read 10.0 ps after the routed repair kept its 10 ps
margin. The routed repair now keeps 17 ps of hold slack (commit 8ba4107), and run 34 repeats the sign-off.

Correction from run 36: the flow's routed timing saw the late ``clk_reg`` registers too, so the root delay made
those inputs' hold larger to meet, but it is not what set the flow's figure 6.8 ps apart from sign-off's. That
difference comes from the register that the port budgets count from, which the routed repair chose on the
estimate before it read the extraction (run 36 record).

Figures
-------

==============================================  ====================  ====================
Figure                                          Run 17 (release 1.0)  Run 33
==============================================  ====================  ====================
setup, ``func`` SS / FF                         +57.2 / +238.0 ps     +76.0 / +241.9 ps
setup, ``shift`` SS / FF                        +501.2 / +669.2 ps    +391.2 / +625.4 ps
hold, ``func`` SS / FF                          +16.8 / +7.4 ps       +14.0 / +8.7 ps
hold, ``shift`` SS / FF                         +16.8 / +7.4 ps       +14.0 / +3.2 ps
port registers against the mean arrival, SS     18.3 ps               25.4 ps
clock-pin slew, TT                              43.9 ps               42.1 ps
static drop, VDD / VSS                          0.76% / 1.62%         0.87% / 1.53%
power, workload at TT                           64.92 mW              61.33 mW
synthesized / placed cells                      90,523 / 109,060      77,862 / 90,432
cell area                                       15,661 um2            14,645 um2
wire length                                     970,541 um            890,266 um
router violations, DRC, LVS                     0, pass, pass         0, pass, pass
slack correlation, within 25 ps                 99.7%                 99.4%
stage drift, placement p95 / margin             193.7 / 215 ps        91.2 / 130 ps
worst risk class                                65.0 ps (macro read)  78.9 ps (macro read)
==============================================  ====================  ====================

The synthesized cells are the sign-off command's count of the netlist's logic cells; synthesis's own report
gives 77,880. The stage drift of run 33 counts the 676 endpoints among the 2,000 worst that end within 15% of the
period, on the routing before the routed repair. Its ``--record`` wrote ``runs/signoff.csv``, which was not
kept. The floorplan picture ``r33_floorplan.png`` (``make floorplan-picture``) and ``r33_route.png`` (``make
image-route``, reduced to half size) are drawn from its final DEF; the layout of run 34 differs from it only in
the cells of the routed repair.
