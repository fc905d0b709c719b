Run 16: whole sign-off with the 8 ps hold margin
================================================

The run
-------

``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` ran on a clean checkout of commit 8c4d66d, in an empty
build folder, from 13:56 to 15:07 (71 minutes). Commit 8c4d66d differs from the release of run 14 in the hold
margin of the routed repair, 8 ps instead of 3 ps (commit e74bf17, cause and trial in the run 15 record), and in
documents and run records. The run rebuilt the technology set-up, synthesis and every stage to the GDS and the
views, ran every own check and then the sign-off command. The verdict::

   SIGNOFF PASS rfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with status 0. ``signoff/pending`` was empty. The run wrote ``runs/signoff.csv`` again.
Some lines of the report::

   PASS  slack        36 of 36 items passed, 905 s
   PASS  corners      11 of 11 items passed, 905 s
   PASS  gatesim      24 of 24 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  routing      6 of 6 items passed, 1537 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  sdc          23 of 23 items passed, 3093 s

   setup/func/SS  0.057199 ns (at least 0), u_dispatch.d3_count_q[4]$_DFF_P_/QN to u_stride.str_addr[84]$_DFF_P_/D
   hold/func/FF   0.007396 ns (at least 0), u_context.g_bank[1].queue_row[1]$_DFFE_PP_/QN to u_dispatch.tr_addr_q[66]$_DFF_P_/SI
   hold/func/SS   0.016799 ns (at least 0), u_dispatch.tr_key[34]$_DFF_P_/QN to u_dispatch.g_group[8].g_row[0].key[1]$_DFFE_PP_/SI
   setup/shift/SS 0.50123 ns (at least 0), rst_n to u_rst_sync.meta$_DFF_P_/D
   port_skew/func/SS/clk  0.018274 ns (at most 0.04545), u_dispatch.d1_pc[54]$_DFF_P_/CLK at 0.3415, mean 0.3232
   drop/VDD  0.76114 % (at most 3), 5.33 mV at _100203_ (1.35, 95.31)
   drop/VSS  1.6226 % (at most 3), 11.4 mV at clk_macro_24 (111.51, 247.86)
   die_area_um2  31451 (at most 31452)

The routed repair reported the same change as the trial of run 15: hold at FF from +4.5 to +8.1 ps in ``func``
and from +1.3 to +8.1 ps in ``shift``, setup unchanged, 43 cells changed, no router violation. The sign-off
command reads the worst hold path 0.7 ps below the flow (+7.4 ps).

Own checks
----------

Every own check passed and every bad case failed as it must. The layout is that of run 14 up to the routed
repair, and the correlation and drift figures are those of run 14 within 0.1 ps, except the largest loss from the
global route to sign-off, +44.7 ps against +30.5 ps: the drift is taken to the final layout, and the delay cells
that the routed repair added lie on the endpoints' paths. The margin is set from the 95th percentile, +13.6 ps,
which did not move::

   within 25 ps: 1994 of 2000 (99.7%), limit 95% with none missing: PASS
   limit 5% per layer on M2 to M7: PASS
   placement     3_3_place.odb  placement estimate, ideal clocks           2000   +63.2  +193.7  +250.4     215  PASS
   clock tree    4_cts.odb      placement estimate, propagated clocks      2000    -8.8    +9.2   +39.7      50  PASS
   global route  5_1_grt.odb    global-route estimate                      2000    +1.8   +13.6   +44.7      30  PASS

The risk-path table (``make risk-paths``) equals that of run 13 line for line: the worst class is the macro read
data at +65.0 ps and no class lies under 45.5 ps.

Figures
-------

===============================================  ====================  ====================
Figure                                           Run 14 (release)      Run 16
===============================================  ====================  ====================
setup, ``func`` SS / FF                          +57.2 / +238.0 ps     +57.2 / +238.0 ps
setup, ``shift`` SS / FF                         +502.1 / +669.2 ps    +501.2 / +669.2 ps
hold, both modes, SS / FF                        +12.3 / +4.4 ps       +16.8 / +7.4 ps
port registers against the mean arrival, SS      18.3 ps               18.3 ps
static drop, VDD / VSS                           0.76% / 1.62%         0.76% / 1.62%
power, workload at TT                            64.92 mW              64.92 mW
synthesized / placed cells                       90,523 / 109,031      90,523 / 109,060
cell area                                        15,659 um2            15,661 um2
wire length                                      970,523 um            970,541 um
global-route overflow                            3 gcells              3 gcells
router violations, DRC, LVS                      0, pass, pass         0, pass, pass
slack correlation, within 25 ps                  99.7%                 99.7%
===============================================  ====================  ====================

The clock tree stage inserted 3,258 hold buffers, as in runs 12 to 14, and the routed repair added 29 delay cells
(``HB1xp67``) and turned 12 buffers into delay cells (``HB2xp67``). The final netlist holds 3,297 cells placed by
the hold repair, against 3,268 in run 13.

Not run
-------

The CI script (``bash .ci/run``) ran on a clean clone of commit 8c4d66d with an empty HOME and ``CI=true`` and
passed (13:56 to 14:19), beside this run on the same machine. No picture or correlation record was drawn from
this build; the release run draws them.
