Run 13: late nets spaced at the global route, and the closure run
=================================================================

Cause of the slack-correlation miss
-----------------------------------

Runs 11 and 12 had 93.5% of the 2,000 worst endpoints within 25 ps of the global-route estimate, against 95%.
Of the 130 outside, 114 were better on extraction. On each of them the same path, cell for cell, was timed in
both sessions, and the wires of the path made the difference. The length of those wires was not the cause: the
guides of ``5_1_grt.odb``, which the estimate follows, and the detailed routes of the same nets were within a few
percent of each other (``net198``: 86.6 um of guides, 90.4 um routed; ``net18644``: 112.3 and 108.2 um). The
lengths in the run 11 record came from the global router's own length report on a new route of the clock-tree
database, which reads longer than the guides. The difference was the capacitance per micron. ``net18644``, 105 um
of it on M7, had 23.7 fF of wire capacitance on the estimate and 15.6 fF on extraction.

Over the whole block the estimate came to 182.7 pF of wire capacitance against 186.5 pF extracted, with
regions and layers alike. Only the nets of late paths differed, by slack band of their worst path on the
estimate:

==========================  ======  =======================  =================================
Worst slack on the path     Nets    Estimate / extraction    Guides / detailed route (um)
==========================  ======  =======================  =================================
under 80 ps                 218     1.18                     7,268 / 7,433
80 to 120 ps                520     1.11                     18,646 / 19,004
120 to 160 ps               750     1.01                     27,402 / 28,091
160 to 200 ps               1,224   0.98                     50,095 / 51,533
over 200 ps                 396     0.97                     13,932 / 14,357
not on those paths          19,589  0.97
==========================  ======  =======================  =================================

(nets of 10 um or more on the worst path of each of 6,000 endpoints, run 12). The detailed router chooses the
layers and spacing of each net by its slack, and it widened the spacing of the late nets, which the estimate
could not foresee.

Trials
------

Each trial ran the global route, detailed route, routed repair and ``make slack-correlation`` at 8 threads on
run 12's clock-tree database:

=====================================================  ===========  ===========  ====================
Trial                                                  Within 25 ps Mean (ps)    Routed setup (ps)
=====================================================  ===========  ===========  ====================
run 12 as built                                        93.5%        +3.2         +54.7
detailed router without timing (``-no_timing``)        99.2%        -4.6         +37.5
spacing rule on late nets inside the repair's session  96.4%        -3.0         +54.9
spacing rule between a first and a second route        99.7%        +0.4         +51.8
=====================================================  ===========  ===========  ====================

Routing without timing put the estimate right by giving up 17 ps of setup that the router's spacing had won.
The spacing rule keeps that gain and lets the estimate see it. Set inside the repair's incremental session it
left the routes of 1,021 nets too narrow for their new rule (the router warned of 14,476 tracks of overflow
there). Between two full routes it came to 99.7%, and the flow now does that (commit df4b428): after a first global
route it gives every net of 15 um or more on a path within 150 ps of setup slack, at the slow corner in
``func``, a rule of twice the spacing on M2 to M7, and routes again. In this layout 1,021 nets take the rule.

The run
-------

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran at 8 threads on a clean checkout of commit df4b428, in an empty
build folder, and took 111 minutes. It rebuilt the technology set-up, synthesis and every stage to the GDS and the
views, ran every own check and then the sign-off command, which took 84 minutes. The verdict::

   SIGNOFF PASS rfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended with status 0. ``signoff/pending`` was empty. The run wrote ``runs/signoff.csv``. Some
lines of the report::

   PASS  slack        36 of 36 items passed, 1409 s
   PASS  corners      11 of 11 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 2226 s
   PASS  drc          3 of 3 items passed, 2293 s
   PASS  routing      6 of 6 items passed, 2383 s
   PASS  mutants      2 of 2 items passed, 2454 s
   PASS  sdc          23 of 23 items passed, 5045 s
   PASS  goals        4 of 4 items passed, 0 s

and the drop and outline items::

   drop/VDD  0.76114 % (at most 3), 5.33 mV at _100203_ (1.35, 95.31)
   drop/VSS  1.6226 % (at most 3), 11.4 mV at clk_macro_24 (111.51, 247.86)
   die_area_um2  31451 (at most 31452)

Own checks
----------

Every own check passed and every bad case failed as it must. The correlation and drift tables are in
``r13_correlation.rst``::

   within 25 ps: 1994 of 2000 (99.7%), limit 95% with none missing: PASS
   limit 5% per layer on M2 to M7: PASS                      (largest error M7 capacitance -4.5%)
   placement     3_3_place.odb  placement estimate, ideal clocks   2000   +63.2  +193.7  +250.4   215  PASS
   clock tree    4_cts.odb      placement estimate, propagated      2000    -8.8    +9.1   +39.8    50  PASS
   global route  5_1_grt.odb    global-route estimate               2000    +1.7   +13.6   +30.5    30  PASS

The M7 capacitance of the fit now lies 4.5% above the flow's value, against 1.3% in run 12, close to the 5%
limit. The layer values were fitted on run 10 and were not fitted again, since the estimates take the extraction
rules and a new fit would have changed every stage.

Worst setup slack by risk class (``make risk-paths``, final layout, SS, ``func``)::

   class                     slack ps  depth  wire %  endpoints
   AGU match                    124.4     18     8.9        219
   probe issue                  233.6     13     7.6          6
   invalidate broadcast         113.6     14     3.0        128
   dispatch lookup              153.5      8    11.2         96
   macro read data               65.0     18     0.4        768
   fill into buffer             259.4      4     5.7        426
   register port, clk           229.8      8     2.7        393
   register port, clk_reg       702.8      2     0.2         76
   whole block                   51.8     33     4.0      36606

No class lies under 45 ps (5% of the period).

Hold buffers
------------

The final layout holds 3,268 hold buffers, against 4,174 in run 12: scan inputs 1,357, input port registers 973,
macro inputs 649, register data 55 and other 234 (counted by the first pin served, as the tree stage counts
them). The tree stage inserted 3,258 of them, as in run 12. The routed repair added 922 in run 12 and 10 here,
because after the detailed route hold already met its 3 ps margin at the fast corner (+4.5 ps in ``func``,
+3.6 ps in ``shift``, against +1.2 and 0.0 ps in run 12). Hold at the slow corner is correspondingly lower.

Figures
-------

===============================================  ====================  ====================
Figure                                           Run 12                Run 13
===============================================  ====================  ====================
setup, ``func`` SS / FF                          +59.2 / +225.1 ps     +57.2 / +238.0 ps
setup, ``shift`` SS / FF                         +502.1 / +669.9 ps    +502.1 / +669.2 ps
hold, both modes, SS / FF                        +24.0 / +9.3 ps       +12.3 / +4.4 ps
port registers against the mean arrival, SS      18.0 ps               18.3 ps
clock-pin slew, TT                               43.4 ps               43.9 ps
static drop, VDD / VSS                           0.76% / 1.63%         0.76% / 1.62%
power, workload at TT                            65.01 mW              64.92 mW
register files                                   31.24 mW              31.24 mW
synthesized / placed cells                       90,523 / 109,937      90,523 / 109,031
cell area                                        15,711 um2            15,659 um2
wire length                                      970,154 um            970,523 um
global-route overflow                            1 gcell               3 gcells
router violations, DRC, LVS                      0, pass, pass         0, pass, pass
slack correlation, within 25 ps                  93.5%                 99.7%
===============================================  ====================  ====================

The global route of ``5_1_grt.odb`` leaves three gcells one track over their capacity (one on M2 at
(38.8, 60.4) um, two on M4 at (33.1, 155.0) um), against one in run 12; the detailed router cleared them with no
violation. The bench figures are those of the testbench with the longer power-up reset (run 12 record): 622
training drops (3.987%) in 3,450 cycles, and 4 lookups, 2 probes and 3 completions a cycle.

The pictures of this layout are ``r13_floorplan.png`` (``make floorplan-picture``), ``r13_route.png``
(``make image-route``, reduced to half size) and the drop maps ``r13_ir_VDD.png`` and ``r13_ir_VSS.png``
(``make ir-map``).

Not run
-------

The CI script (``bash .ci/run``) ran on a clean clone of commit df4b428 with an empty HOME and ``CI=true`` and
passed in 1,969 seconds, beside this run on the same machine. The trials above were judged on the slack
correlation and the routed timing of the trial builds only, and the sign-off command did not run on them.
