Run 17: release 1.0 with the 8 ps hold margin
=============================================

The run
-------

``make release THREADS=8`` ran on a clean checkout of commit 55d6fe4, in an empty build folder with the locked
limits beside the checkout, from 15:08 to 16:18 (70 minutes). Commit 55d6fe4 holds the layout of run 16 (commit
8c4d66d) and adds only run records and the ``runs/signoff.csv`` that run 16 wrote. The target found no change in
the checkout and no open item in ``signoff/pending``. It rebuilt the technology set-up, synthesis and every stage
to the GDS and the views, ran every own check and then ``signoff run signoff/rfp.toml --release -j 8``, which
compared its figures with ``runs/signoff.csv`` of run 16. The verdict::

   SIGNOFF PASS rfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make release`` ended with status 0. The record check found all 22 figures of ``runs/signoff.csv`` again.
Some lines of the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 894 s
   PASS  gatesim      24 of 24 items passed, 1588 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  ir           2 of 2 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  sdc          23 of 23 items passed, 3190 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

   setup/func/SS  0.057199 ns (at least 0), u_dispatch.d3_count_q[4]$_DFF_P_/QN to u_stride.str_addr[84]$_DFF_P_/D
   hold/func/FF   0.007396 ns (at least 0), u_context.g_bank[1].queue_row[1]$_DFFE_PP_/QN to u_dispatch.tr_addr_q[66]$_DFF_P_/SI
   hold/func/SS   0.016799 ns (at least 0), u_dispatch.tr_key[34]$_DFF_P_/QN to u_dispatch.g_group[8].g_row[0].key[1]$_DFFE_PP_/SI
   port_skew/func/SS/clk  0.018274 ns (at most 0.04545), u_dispatch.d1_pc[54]$_DFF_P_/CLK at 0.3415, mean 0.3232
   drop/VDD  0.76114 % (at most 3), 5.33 mV at _100203_ (1.35, 95.31)
   drop/VSS  1.6226 % (at most 3), 11.4 mV at clk_macro_24 (111.51, 247.86)
   die_area_um2  31451 (at most 31452)

Every own check passed and every bad case failed as it must. The correlation and drift tables of this run are
in ``r17_correlation.rst``, written by ``make correlation-record RUN=17`` from the run's own reports. The final
DEF is byte for byte that of run 16, and the risk-path table and the routed repair's report are the same files.

Figures
-------

Against the release of run 14, the routed repair keeps 8 ps of hold margin instead of 3 ps (run 15 record).

===============================================  ====================  ====================
Figure                                           Run 14 (release)      Run 17 (release)
===============================================  ====================  ====================
setup, ``func`` SS / FF                          +57.2 / +238.0 ps     +57.2 / +238.0 ps
setup, ``shift`` SS / FF                         +502.1 / +669.2 ps    +501.2 / +669.2 ps
hold, both modes, SS / FF                        +12.3 / +4.4 ps       +16.8 / +7.4 ps
port registers against the mean arrival, SS      18.3 ps               18.3 ps
clock-pin slew, TT                               43.9 ps               43.9 ps
static drop, VDD / VSS                           0.76% / 1.62%         0.76% / 1.62%
power, workload at TT                            64.92 mW              64.92 mW
synthesized / placed cells                       90,523 / 109,031      90,523 / 109,060
SLVT share, placed / final                       10.1% / 7.9%          10.1% / 7.9%
cell area                                        15,659 um2            15,661 um2
wire length                                      970,523 um            970,541 um
hold buffers inserted by the clock tree stage    3,258                 3,258
cells placed by the hold repair, final           3,268                 3,297
global-route overflow                            3 gcells              3 gcells
router violations, DRC, LVS                      0, pass, pass         0, pass, pass
slack correlation, within 25 ps                  99.7%                 99.7%
largest layer RC error                           M7 C -4.5%            M7 C -4.5%
largest loss, global route to sign-off           +30.5 ps              +44.7 ps
worst risk class (macro read data)               65.0 ps               65.0 ps
===============================================  ====================  ====================

The largest loss from the global route to sign-off grew because the drift is taken to the final layout, and
the delay cells of the routed repair lie on the endpoints' paths; the margin of that stage is set from the 95th
percentile, +13.6 ps in both runs. The three gcells of global-route overflow are those of run 13, and the
detailed route cleared them with no violation.

The pictures of this layout are ``r17_floorplan.png`` (``make floorplan-picture``), ``r17_route.png``
(``make image-route``, reduced to half size) and the drop maps ``r17_ir_VDD.png`` and ``r17_ir_VSS.png``
(``make ir-map IR_MAP=runs/r17_ir``).

Wall times
----------

Taken from the times at which each stage wrote its database, and for the sign-off command from the time of its
last group:

==========================================================  ===========
Step                                                        Minutes
==========================================================  ===========
technology set-up and synthesis                             0.3
floorplan, power grid and scan insertion                    0.1
placement and scan stitching                                0.7
clock tree with hold repair                                 4.4
global route, twice                                         0.9
detailed route                                              0.9
routed repair, fill, final DEF, netlist and GDS             1.2
views                                                       0.5
own checks                                                  7.1
sign-off command                                            53.2
whole run                                                   70
==========================================================  ===========

Failed or not checked
---------------------

Nothing failed. The CI script (``bash .ci/run``) ran on a clean clone of commit 8c4d66d with an empty HOME and
``CI=true`` and passed, beside run 16; the commits since then change run records only. Not checked, as in every
run: the inside of the register files, which every check takes from its abstract and its typical-only Liberty,
so their timing with the 10% derate, the power and the drop are estimates; metal density fill, which the flow
does not add.
