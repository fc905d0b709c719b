Run 8: wire estimates from the extraction rules, stage margins from the drift
==============================================================================

Run 7 met sign-off, but three of the project's own checks missed: the M7 unit capacitance, global-route against
extracted slack, and the placement-stage margin. Run 8 is the flow of commit c42a487 from the technology set-up to
the GDS at 8 threads, in a build folder of its own.

Diagnosis
---------

The global-route estimate of run 7 was 29 ps pessimistic on average. The global routes of run 7 were estimated
again in a session of their own and written as SPEF, and each net's wire capacitance was compared with its
extraction on the routed database. The global routes and the detailed routes have nearly the same length (971,000
um against 989,000 um), and the per-layer values reproduce extraction on the routed lengths to 0.1%. The estimate
still came to 217.9 pF over the 112,792 nets that both hold, against 191.5 pF extracted, or 14% more. The excess is
between 6% and 21% in every size class of net, so it is not a matter of short nets or gcell rounding.

The place-and-route program can forecast extraction from the kit's extraction rules. Its three estimates were
timed on the same global routes of run 7:

====================================  ===============  ========================  =====================
Global-route estimate                 wire cap (pF)    extracted minus estimate  within 25 ps
====================================  ===============  ========================  =====================
per-layer values, taut routes         217.9            +29.2 ps mean             46.9%
per-layer values, gcell centers       218.8            +33.6 ps mean             21.4%
extraction rules                      187.3            +7.0 ps mean              93.4%
====================================  ===============  ========================  =====================

With the rules read, the per-layer values no longer enter the estimate: doubling the M3 values changed its total
capacitance by 0.2%. The rules are therefore read by a hook of the place-and-route program (``tools/``) after the
per-layer values, which stay in ``flow/layer_rc.tcl`` for a program without such a forecast and are still held to
extraction by the layer-rc check.

The placement stage is timed with ideal clocks, and its loss to extracted routing (161 ps at the 95th percentile
in run 7) came with the tree. By endpoint group, the largest losses were at the register-file write-data inputs
(172 ps on average, where the tree stage puts the hold buffers), at the enables of the entry and dispatch clock
gates (150 to 166 ps) and at the dispatch row registers (93 to 160 ps). The clock-tree stage lost 25 ps and the
global route gained. With the rules the same databases gave 164 ps, 19 ps and 11 ps.

Changes
-------

- ``tools/hooks/estimate.tcl`` reads the extraction rules, sourced by ``flow/common.tcl`` through
  ``ESTIMATE_HOOK``, whose file enters every stage's input stamp.
- The unit RC is fitted again on run 7 (M7 capacitance 0.1855 to 0.1972 fF/um).
- The placement setup margin is 165 ps and the global-route margin 20 ps. The global-route margin was first set
  to 12 ps from run 7; run 8 measured 15.6 ps, and a second pass at 20 ps gave the same layout and figures, since
  the global-route repair found nothing under either margin. The clock-tree margin stays at 50 ps.
- The bad case of the slack-correlation check runs without the hook, since the layer values that it scales by 1.6
  enter only an estimate without it. It gave 0.0% within 25 ps and failed as it must.

Results
-------

==========================================  ===================  ===================
Figure (flow's own)                         Run 7                Run 8
==========================================  ===================  ===================
placement setup, func SS                    +37.2 ps             +95.0 ps
placement repair                            39 failing ends      1,391 ends under the
                                                                 margin, 66,664 cells
                                                                 resized, 4,178 buffers
placed area                                 20,051 um2           20,154 um2
setup after the clock tree, func SS         +34.3 ps             +41.8 ps
mean clk arrival at registers, SS           308.7 ps             347.6 ps
hold buffers from the tree stage            6,308 (779 at        6,295 (932 at
                                            macro inputs)        macro inputs)
setup after global-route repair, func SS    +26.8 ps             +48.9 ps
setup after routed repair, func SS          +63.3 ps             +53.2 ps
hold after routed repair, FF                +7.9 ps              +8.9 ps
router and antenna violations               0, 0                 0, 0
placed cells (final, without fill)          112,365              114,005
SLVT share of the final cells               7.1%                 8.9%
==========================================  ===================  ===================

The own checks on run 8::

   layer rc: M2 to M7 within 2.9% (M7 capacitance +2.9%, M6 +2.6%): PASS
   slack correlation: extracted minus estimated slack: mean +1.2 ps, median -0.5 ps, from -40.6 to +42.6 ps
                      within 25 ps: 1951 of 2000 (97.5%), limit 95% with none missing: PASS

   stage         database       parasitics                              matched    mean     p95   worst  margin  result
   placement     3_3_place.odb  placement estimate, ideal clocks           2000   +52.4  +149.8  +238.1     165  PASS
   clock tree    4_cts.odb      placement estimate, propagated clocks      2000    -0.7   +15.8   +60.2      50  PASS
   global route  5_1_grt.odb    global-route estimate                      2000    +1.0   +15.6   +59.8      20  PASS

   floorplan and scan check on the placed and final design, routed-design check, feed points: PASS

The placement repair could not reach its margin and ended at +95 ps. Of the 66,664 cells it resized, 6,041 went up
in size, 11,798 down and 48,825 changed threshold voltage. The mean clock arrival grew by 39 ps, and the cause was
not read further in this run. M7 carries 87,000 um of signal wire in run 8 against 108,000 um in run 7, and its
fitted capacitance fell from 0.197 to 0.192 fF/um, so the flow's value now lies 2.9% over the fit. The sign-off of
this flow is run 9.
